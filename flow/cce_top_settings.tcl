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
# the top keeps its chains as stitched at placement (flow/cce_top_cts.tcl); scan_bands, which cuts a walk by leaf
# into bands of height, is left unset, as at the engine

# placement
set place_density 0.55

# ECO
# the ECO repairs hold on the first extraction and then routes every net again. On the paths that the first
# extraction of top run t10 gave under 25 ps, that reroute moved hold slack at FF by -4.2 ps at the 5th percentile
# and -7.8 ps at the 1st (engine run e6: -3.8 and -8.6). The hold stage after it repairs the few that end under 3 ps
# on the final extraction (runs/hold_recovery.rst). Release 1.0 repaired to 16 ps here.
set eco_hold_margin 5
# at a margin of 16 ps the repair of top run t8 stopped at 2% of the cells (620 buffers, RSZ-0060)
set eco_hold_buffer_percent 5

# hold repair at the tree stage, on the placement estimate
# release 1.0 repaired to 15 ps there. From the placement estimate to the final extraction, the clock skew of the
# paths under that margin moved against hold by 7.7 ps in engine run e6 and 9.0 ps in top run t10 at the 10th
# percentile, and the paths ended at a median of 17 to 27 ps of hold slack at FF, by class. The later stages repair
# what the estimate misses, on better parasitics (runs/hold_recovery.rst).
set cts_hold_margin 5
