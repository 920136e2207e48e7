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
