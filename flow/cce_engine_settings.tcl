# floorplan
# the core of the outline fixed at RTL freeze, 80.946 x 162 um with its margins, whole rows and sites
set core_size {78.786 159.84}
set macro_halo {2.16 1.08}
set pin_layers {M4 M6}

# routing
set signal_layers M2-M6
set clock_layers M4-M6

# scan
set max_chain_length 500

# placement
set place_density 0.62

# hold repair at the tree stage, on the placement estimate
# release 1.0 repaired to 15 ps there. From the placement estimate to the final extraction, the clock skew of the
# paths under that margin moved against hold by 7.7 ps in engine run e6 and 9.0 ps in top run t10 at the 10th
# percentile, and the paths ended at a median of 17 to 27 ps of hold slack at FF, by class. The later stages repair
# what the estimate misses, on better parasitics (runs/hold_recovery.rst).
set cts_hold_margin 5

# hold repair at the ECO, on the first extraction ahead of the reroute (see flow/cce_top_settings.tcl)
set eco_hold_margin 5
