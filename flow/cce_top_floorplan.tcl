set input $::env(BUILD)/cce_top/1_synth.v
source flow/setup.tcl
source flow/cce_top_settings.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# synthesis buffers
remove_buffers

# outline
# two pairs of engines stand either side of the spine, with the horizontal channel between the pairs. The east
# margin is wider, because the register and test pins come in there and run down to the channel.
set engine [$db findMaster cce_engine]
set engine_width [expr {double([$engine getWidth]) / $dbu}]
set engine_height [expr {double([$engine getHeight]) / $dbu}]
set west 1.08
set east 4.32
set south 1.08
set north 1.08
set die_width [expr {$west + 2 * $engine_width + $spine_width + $east}]
set die_height [expr {$south + 2 * $engine_height + $channel_height + $north}]
set site 0.054
set row 0.270
set die_width [expr {$site * ceil($die_width / $site)}]
set die_height [expr {$row * ceil($die_height / $row)}]
puts [format "outline: engine %.3f x %.3f um, die %.3f x %.3f um" $engine_width $engine_height $die_width $die_height]
set margin 0.54
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl

# engines
# the left engines are placed R0 and the right ones MY, so each pair mirrors across the spine and every engine
# keeps its pin order from south to north.
set right_x [expr {$west + $engine_width + $spine_width}]
set upper_y [expr {$south + $engine_height + $channel_height}]
place_macro -macro_name u_engine0 -location [list $west $south] -orientation R0
place_macro -macro_name u_engine1 -location [list $right_x $south] -orientation MY
place_macro -macro_name u_engine2 -location [list $west $upper_y] -orientation R0
place_macro -macro_name u_engine3 -location [list $right_x $upper_y] -orientation MY

# offset table
# it stands at the top of the spine beside the collector and the north pins.
set table {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_32x46"} {
        lappend table [$inst getName]
    }
}
if {[llength $table] != 1} {
    error "expected one offset table, found [llength $table]"
}
set table_master [$db findMaster fakeregfile_32x46]
set table_x [expr {$west + $engine_width + ($spine_width - double([$table_master getWidth]) / $dbu) / 2}]
set table_y [expr {$die_height - $north - double([$table_master getHeight]) / $dbu - 4.0}]
place_macro -macro_name [lindex $table 0] -location [list $table_x $table_y] -orientation R0

# halos and taps
lassign $engine_halo halo_x halo_y
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo_x -halo_width_y $halo_y

# pins
# south and north pins stand over the spine on the vertical pin layers, east pins on the horizontal ones around
# the channel. Each group is spread evenly in name order, and neighbours alternate between the two layers.
proc ports {patterns} {
    set found {}
    foreach pattern $patterns {
        foreach bterm [[ord::get_db_block] getBTerms] {
            set name [$bterm getName]
            if {[string match $pattern $name] && [$bterm getSigType] ni {POWER GROUND} && $name ni $found} {
                lappend found $name
            }
        }
    }
    return [lsort -dictionary $found]
}
source flow/pin_geometry.tcl
dict set width M4 0.024
dict set width M5 0.024
dict set width M6 0.032
dict set width M7 0.032
set pin_length 0.24
set east_end [pin_inner_end M6 $die_width $pin_length 0.040]
proc place_edge {names edge first last layers} {
    global width pin_length die_width die_height east_end
    set pitch [expr {($last - $first) / ([llength $names] - 1)}]
    set index 0
    foreach name $names {
        set layer [lindex $layers [expr {$index % 2}]]
        set along [nearest_track $layer [expr {$first + $index * $pitch}]]
        switch $edge {
            south {
                set location [list $along [expr {$pin_length / 2}]]
                set size [list [dict get $width $layer] $pin_length]
            }
            north {
                set location [list $along [expr {$die_height - $pin_length / 2}]]
                set size [list [dict get $width $layer] $pin_length]
            }
            east {
                set length [expr {$layer eq "M6" ? $die_width - $east_end : $pin_length}]
                set location [list [expr {$die_width - $length / 2}] $along]
                set size [list $length [dict get $width $layer]]
            }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -placed_status
        incr index
    }
}
set spine_left [expr {$west + $engine_width + 1.0}]
set spine_right [expr {$west + $engine_width + $spine_width - 1.0}]
set south_pins [ports {src_* desc_*}]
set north_pins [ports {dst_* size_* done_*}]
set east_pins [ports {core_clk core_rst_n mgmt_clk mgmt_rst_n reg_* test_mode scan_*}]
set all_pins [ports *]
if {[llength $south_pins] + [llength $north_pins] + [llength $east_pins] != [llength $all_pins]} {
    error "pin groups cover [expr {[llength $south_pins] + [llength $north_pins] + [llength $east_pins]}] of [llength $all_pins] signal ports"
}
place_edge $south_pins south $spine_left $spine_right {M5 M7}
place_edge $north_pins north $spine_left $spine_right {M5 M7}
set channel_middle [expr {$south + $engine_height + $channel_height / 2}]
place_edge $east_pins east [expr {$channel_middle - 24.0}] [expr {$channel_middle + 24.0}] {M4 M6}

write_db $build/floorplan.odb
