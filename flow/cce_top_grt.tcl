set ::clock_tree_built 1
set input $::env(BUILD)/$::env(DESIGN)/cts.odb
source flow/setup.tcl
source flow/cce_top_settings.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}

proc report_stage {stage} {
    puts [format "timing %s: setup %.1f ps (tns %.1f ps), hold %.1f ps (tns %.1f ps)" $stage \
        [sta::worst_slack -max -scene slow] [sta::total_negative_slack -max -scene slow] \
        [sta::worst_slack -min -scene fast] [sta::total_negative_slack -min -scene fast]]
}

# global routing
# the engines block M1 to M6 apart from their pins, so the spine and the channel carry every top net on those
# layers and M7 alone crosses the engines. The router writes its congestion report only when overflow remains,
# and detailed routing reads its absence.
file delete $build/congestion.rpt
set_global_routing_layer_adjustment $signal_layers 0.25
pin_access
global_route -congestion_iterations 30 -congestion_report_file $build/congestion.rpt -allow_congestion -verbose

# timing on global routes
# the port budgets are taken again from the routed tree.
estimate_parasitics -global_routing
read_sdc flow/$design.sdc
report_stage "global route"
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay max -scenes slow -fields {fanout capacitance slew} -digits 1
report_checks -path_delay min -scenes fast -group_path_count 5 -format end

# repair on global routes
# nets into an engine see no slew limit at its pins, so long ones are buffered by length. The 175 um net from
# scan_in[47] to engine 3 reached its pin with a slew of 1 ns and missed setup by 49 ps. Setup repair keeps the
# buffers that repair_design puts on long nets: removing one left scan_out[55] driven straight from its register in
# the spine, with a slew of 1.2 ns at the east pin.
global_route -start_incremental
repair_design -max_wire_length 120
repair_timing -setup -setup_margin 10 -skip_buffer_removal
repair_hold 5 10
detailed_placement
global_route -end_incremental -congestion_report_file $build/congestion.rpt

# hold on the rerouted nets
# setup repair rebuffers the scan enable net while it works on the mode pins' paths to the management registers,
# and the nets that legalization and rerouting change then missed hold by up to 15 ps at the scan enables.
estimate_parasitics -global_routing
global_route -start_incremental
repair_hold 5 10
detailed_placement
global_route -end_incremental -congestion_report_file $build/congestion.rpt
check_placement -verbose
global_connect
write_db $build/global_route.odb

estimate_parasitics -global_routing
report_design_area
report_stage "global route repaired"
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay max -scenes slow -fields {fanout capacitance slew} -digits 1
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -digits 1
