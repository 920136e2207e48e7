# hold paths at FF by class, with the clock skew that they carry
# Reads one database (HOLD_DB) at the fast corner alone, on the placement estimate or, with HOLD_SPEF, on an
# extraction, with the flow's constraints and the clock tree built. With HOLD_ENDPOINTS (a file of endpoint pins, one
# a line) it times those endpoints; without, every endpoint whose hold slack is under HOLD_SLACK_MAX ps (15). It
# writes one line an endpoint to HOLD_OUT: class, slack, launch and capture clock arrival at their register pins,
# the hold buffers on the path, the launch and capture clock nets and the distance between the two registers,
# then the endpoint and startpoint. The class is read from the two ends: shift (a scan input), macro_in and
# macro_out (a register file, an engine or the offset table), gate (a clock gate's enable), port_in and port_out,
# or logic.
foreach name {HOLD_DB HOLD_OUT DESIGN BUILD} {
    if {![info exists ::env($name)]} {
        puts "FAIL hold paths: $name is not set"
        exit 1
    }
}
set ::clock_tree_built 1
set ::env(CORNER) fast
set input $::env(HOLD_DB)
source flow/setup.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]
if {[info exists ::env(HOLD_SPEF)] && $::env(HOLD_SPEF) ne ""} {
    read_spef $::env(HOLD_SPEF)
    set basis "extraction [file tail $::env(HOLD_SPEF)]"
} else {
    estimate_parasitics -placement
    set basis "placement estimate"
}
read_sdc flow/$design.sdc

proc register_clock_pin {pin} {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    foreach name {CLK clk core_clk rclk wclk} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} {
            return [get_pins [$inst getName]/$name]
        }
    }
    return ""
}
proc arrival {pin kind} {
    if {$pin eq ""} {
        return 0.0
    }
    set value [get_property $pin arrival_${kind}_rise]
    if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
        return 0.0
    }
    return $value
}
proc class_of {start end} {
    if {[$end is_top_level_port]} {
        return port_out
    }
    if {[$start is_top_level_port]} {
        return port_in
    }
    set end_inst [sta::sta_to_db_inst [get_cells -of_objects $end]]
    set start_inst [sta::sta_to_db_inst [get_cells -of_objects $start]]
    if {[[$end_inst getMaster] isBlock]} {
        return macro_in
    }
    if {[[$start_inst getMaster] isBlock]} {
        return macro_out
    }
    set pin_name [lindex [split [get_full_name $end] /] end]
    if {$pin_name eq "SI"} {
        return shift
    }
    if {[string match ICG* [[$end_inst getMaster] getName]]} {
        return gate
    }
    return logic
}
proc distance {a b} {
    if {$a eq "" || $b eq ""} {
        return 0.0
    }
    set ia [sta::sta_to_db_inst [get_cells -of_objects $a]]
    set ib [sta::sta_to_db_inst [get_cells -of_objects $b]]
    set ba [$ia getBBox]
    set bb [$ib getBBox]
    return [expr {double(abs([$ba xMin] + [$ba xMax] - [$bb xMin] - [$bb xMax]) +
        abs([$ba yMin] + [$ba yMax] - [$bb yMin] - [$bb yMax])) / 2 / $::dbu}]
}
proc clock_net {pin} {
    if {$pin eq ""} {
        return -
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set net [[$inst findITerm [lindex [split [get_full_name $pin] /] end]] getNet]
    return [expr {$net eq "NULL" ? "-" : [$net getName]}]
}
proc hold_buffers {path} {
    set count 0
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[string match hold* [get_full_name $pin]] && [string match */Y [get_full_name $pin]]} {
            incr count
        }
    }
    return $count
}

proc path_row {path} {
    return [list [get_property $path startpoint] [get_property $path endpoint] [get_property $path slack] \
        [hold_buffers $path]]
}

if {[info exists ::env(HOLD_ENDPOINTS)]} {
    set endpoints {}
    set channel [open $::env(HOLD_ENDPOINTS)]
    foreach line [split [read $channel] \n] {
        if {[string trim $line] ne "" && ![string match #* $line]} {
            lappend endpoints [lindex $line 0]
        }
    }
    close $channel
    set rows {}
    set missing 0
    foreach name $endpoints {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            set pin [get_ports -quiet $name]
        }
        if {$pin eq ""} {
            incr missing
            continue
        }
        set path [lindex [find_timing_paths -to $pin -path_delay min] 0]
        if {$path ne ""} {
            lappend rows [path_row $path]
        }
    }
    puts "hold paths: [llength $endpoints] endpoints asked, $missing not in the database"
} else {
    set slack_max [expr {[info exists ::env(HOLD_SLACK_MAX)] ? $::env(HOLD_SLACK_MAX) : 15}]
    # every path is read before any pin is timed, since timing a pin frees the paths found
    set rows [lmap path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max $slack_max -sort_by_slack] {path_row $path}]
}

set out [open $::env(HOLD_OUT) w]
puts $out "# hold paths of [$block getName] at FF on the $basis, [llength $rows] endpoints (scripts/hold_paths.tcl)"
puts $out "# class slack_ps launch_clock_ps capture_clock_ps skew_ps hold_buffers distance_um launch_net capture_net endpoint startpoint"
foreach row $rows {
    lassign $row start end slack buffers
    set launch_pin [expr {[$start is_top_level_port] ? "" : [register_clock_pin $start]}]
    set capture_pin [expr {[$end is_top_level_port] ? "" : [register_clock_pin $end]}]
    set launch [arrival $launch_pin min]
    set capture [arrival $capture_pin max]
    puts $out [format "%s %.1f %.1f %.1f %.1f %d %.1f %s %s %s %s" [class_of $start $end] \
        $slack $launch $capture [expr {$capture - $launch}] $buffers \
        [distance $launch_pin $capture_pin] [clock_net $launch_pin] [clock_net $capture_pin] \
        [get_full_name $end] [get_full_name $start]]
}
close $out
puts "hold paths: [llength $rows] endpoints written to $::env(HOLD_OUT)"
