# the ECO's last reroute can leave a setup miss that its swaps, made ahead of that route, never saw (top run t14:
# -2.7 ps at u_collector.u_packer.partial_data[121]), so the top swaps for setup on the last extraction too
set hold_eco_setup_swap 1
