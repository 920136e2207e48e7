set ::clock_tree_built 1
set input $::env(BUILD)/$::env(DESIGN)/global_route.odb
source flow/setup.tcl
source flow/cce_engine_settings.tcl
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
detailed_route -output_drc $build/route_drc.rpt -drc_report_iter_step 5 -verbose 1
check_antennas -report_file $build/antennas.log
write_db $build/route.odb

estimate_parasitics -global_routing
puts [format "timing route (global route parasitics): setup %.1f ps (tns %.1f ps), hold %.1f ps" \
    [sta::worst_slack -max -scene slow] [sta::total_negative_slack -max -scene slow] [sta::worst_slack -min -scene fast]]
