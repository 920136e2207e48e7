# floorplan
set spine_width 20.0
set channel_height 11.34
set engine_halo {1.08 1.08}
set macro_halo {1.08 1.08}

# routing
set signal_layers M2-M7
set clock_layers M4-M7

# scan
set max_chain_length 500

# placement
set place_density 0.55

# ECO
# the ECO repairs hold on the first extraction and then routes every net again. In top run t6, paths repaired to
# 10 ps ended at -2.5 ps at FF after that reroute and the Vt swaps, a move of 12.5 ps; in t8 they moved 26 ps, to
# -10.0 ps (flow/hold_eco.tcl gives the causes). The margin keeps what that stage must mend small.
set eco_hold_margin 16
# at that margin the repair of top run t8 stopped at 2% of the cells (620 buffers, RSZ-0060)
set eco_hold_buffer_percent 5
