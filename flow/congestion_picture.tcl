# routing congestion map of a globally routed database (CONGESTION_DB), drawn to CONGESTION_PICTURE
# global routing is run again in this session with the settings of the global route stage, since the database
# keeps the routes' guides but not the congestion grid that the heat map reads.
if {![gui::enabled]} {
    set ::env(DESIGN) [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "cce_top"}]
    read_db $::env(CONGESTION_DB)
    source flow/$::env(DESIGN)_settings.tcl
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set_global_routing_layer_adjustment $signal_layers 0.25
    global_route -congestion_iterations 30 -allow_congestion
    gui::show "source [info script]" false
} else {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    gui::set_heatmap Routing rebuild
    set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
    save_image -resolution [expr {min($height / 600.0, 0.25)}] $::env(CONGESTION_PICTURE)
}
