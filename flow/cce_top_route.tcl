set ::clock_tree_built 1
set input $::env(BUILD)/$::env(DESIGN)/global_route.odb
source flow/setup.tcl
source flow/cce_top_settings.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# entry
# detailed routing starts only from global routes without overflow, since it cannot mend congestion and takes
# most of the run. The router writes its congestion report only when overflow remains.
if {[file exists $build/congestion.rpt]} {
    error "global routing left overflow, listed in $build/congestion.rpt"
}
if {![grt::have_routes]} {
    error "no global routes in $input"
}

# detailed routing
source flow/via_rules.tcl
source flow/via_supply.tcl
detailed_route -output_drc $build/route_drc.rpt -drc_report_iter_step 1 -verbose 1
check_antennas -report_file $build/antennas.log

# mesh resistance
# the kit's technology file gives M8 and M9 no resistance, which stops the flow's own drop analysis (PSM-0021).
# These are the extraction rules' values, so that the routed database carries them.
set_layer_rc -layer M8 -resistance 8.4e-03
set_layer_rc -layer M9 -resistance 8.9e-03
write_db $build/route.odb

estimate_parasitics -global_routing
puts [format "timing route (global route parasitics): setup %.1f ps (tns %.1f ps), hold %.1f ps" \
    [sta::worst_slack -max -scene slow] [sta::total_negative_slack -max -scene slow] [sta::worst_slack -min -scene fast]]
