# the global route of the hold stage takes the same layer adjustment as the top's global route and ECO; with the
# platform's own, the incremental route of top run t14's 182 hold buffers stopped on congestion (GRT-0116)
set hold_eco_layer_adjustment 0.25

# the ECO's last reroute can leave a setup miss that its swaps, made ahead of that route, never saw (top run t14:
# -2.7 ps at u_collector.u_packer.partial_data[121]), so the top swaps for setup on the last extraction too
set hold_eco_setup_swap 1
