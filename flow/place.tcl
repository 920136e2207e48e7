set input $::env(BUILD)/$::env(DESIGN)/scan.odb
source flow/setup.tcl
source flow/${design}_settings.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}

# global placement
global_placement -density $place_density -timing_driven -routability_driven
source flow/scan_stitch.tcl
global_connect
write_db $build/global_place.odb

# constants
# the constant inputs of the cell-built BIST multiplexers hang hundreds of pins on one tie cell, which
# repair_design leaves alone, so each pin gets a tie cell of its own beside it
foreach vt {L R SL} {
    foreach port {TIEHIx1_ASAP7_75t_$vt/H TIELOx1_ASAP7_75t_$vt/L} {
        repair_tie_fanout -separation 0.5 [subst $port]
    }
}

# electrical repair and legalization
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

write_db $build/place.odb
report_design_area
report_worst_slack -max
report_tns
