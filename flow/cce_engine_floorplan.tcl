set input $::env(BUILD)/cce_engine/1_synth.v
source flow/setup.tcl
source flow/cce_engine_settings.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# synthesis buffers
# the buffers that ABC inserts for its own load estimates are taken out, and placement buffers what it needs.
remove_buffers

# outline
# the outline was fixed at RTL freeze, when the netlist after the scan swap filled 52% of this core. The cell
# area is reported against it, counting each flip-flop as its larger scan twin.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
        set master [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
lassign $core_size core_width core_height
set margin 1.08
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "utilization: %.1f%% of the core" [expr {100.0 * ($cell_area + $macro_area) / $core_width / $core_height}]]
puts [format "outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um" $cell_area $macro_area $core_width $core_height]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# register files
# history banks stand at the west edge, mirrored so that their pins face east. The hash banks face them across
# a channel that holds the compare and address logic, and the output FIFO stands near the egress pins.
proc banks {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "fakeregfile_128x64" && [string match $pattern [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}
set history [banks *hist*]
set hash [banks *hash*]
set fifo [banks *fifo*]
if {[llength $history] != 4 || [llength $hash] != 4 || [llength $fifo] != 1} {
    error "expected 4 history banks, 4 hash banks and 1 output FIFO, found [llength $history], [llength $hash] and [llength $fifo]"
}
# origins snap to the site in x and to the M4 pitch in y, so that macro pins lie on tracks.
set site 0.054
proc snap {value pitch {direction floor}} {
    set steps [expr {$value / $pitch}]
    if {abs($steps - round($steps)) < 1e-6} {
        set steps [expr {round($steps)}]
    }
    return [expr {$pitch * [tcl::mathfunc::$direction $steps]}]
}
set bank_width 8.36
set bank_height 33.6
set column_gap 14.0
set history_x $margin
set hash_x [snap [expr {$history_x + $bank_width + $column_gap}] $site]
set bottom_y [snap $margin 0.048 ceil]
set top_y [snap [expr {$margin + $core_height - $bank_height}] 0.048]
for {set bank 0} {$bank < 4} {incr bank} {
    set y [snap [expr {$bottom_y + $bank * ($top_y - $bottom_y) / 3}] 0.048]
    place_macro -macro_name [lindex $history $bank] -location [list $history_x $y] -orientation MY -exact
    place_macro -macro_name [lindex $hash $bank] -location [list $hash_x $y] -orientation R0 -exact
}
set fifo_x [snap [expr {$margin + $core_width - $bank_width - 6.0}] $site]
set fifo_y $top_y
place_macro -macro_name [lindex $fifo 0] -location [list $fifo_x $fifo_y] -orientation R0 -exact

# halos and taps
lassign $macro_halo halo_x halo_y
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo_x -halo_width_y $halo_y

# pins
# every pin sits on the east edge in one order from south to north: ingress, then test and control, then
# egress. Neighbours alternate between the two pin layers.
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
    return $found
}
set ingress [ports {in_valid in_ready in_data* ctl_start_*}]
set control [ports {ctl_reset ctl_reset_early ctl_idle core_clk bist_* scan_en test_mode scan_in* scan_out*}]
set egress [ports {out_*}]
set order [concat [lsort -dictionary $ingress] [lsort -dictionary $control] [lsort -dictionary $egress]]
set unplaced [llength [ports *]]
if {[llength $order] != $unplaced} {
    error "pin order covers [llength $order] of $unplaced signal ports"
}
set first_y [expr {$margin + 1.0}]
set pin_pitch [expr {($core_height - 2.0) / ([llength $order] - 1)}]
source flow/pin_geometry.tcl
set pin_length 0.24
set inner_end [pin_inner_end M6 $die_width $pin_length 0.040]
dict set width M4 0.024
dict set width M6 0.032
set index 0
foreach name $order {
    set layer [lindex $pin_layers [expr {$index % 2}]]
    set y [nearest_track $layer [expr {$first_y + $index * $pin_pitch}]]
    set length [expr {$layer eq "M6" ? $die_width - $inner_end : $pin_length}]
    place_pin -pin_name $name -layer $layer -location [list [expr {$die_width - $length / 2}] $y] \
        -pin_size [list $length [dict get $width $layer]] -placed_status
    incr index
}

write_db $build/floorplan.odb
