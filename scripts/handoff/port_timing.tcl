# clock arrival and slack at the engines' ports in the top, one mode and one corner a session
set mode $::env(SIGNOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set side [dict get {slow max fast min} $corner]
set corners $corner
source scripts/handoff/libraries.tcl
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc flow/cce_top.sdc
set_propagated_clock [all_clocks]
sta::worst_slack_cmd $side

# arrival of the rising core_clk edge at a pin, midway between early and late as the budgets take it
proc arrival {pin} {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach path_side {min max} {
        set paths [$vertex path_iterator rise $path_side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ \S+ \S+ core_clk \^ \(clock prop\)} [$path tag]]} {
                lappend times [$path arrival]
            }
        }
        $paths finish
    }
    if {![llength $times]} {
        error "no core_clk arrival at [get_full_name $pin]"
    }
    return [sta::time_sta_ui [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]]
}

proc register_clock_pins {pins} {
    set found {}
    foreach pin $pins {
        if {![get_property $pin is_register_clock]} {
            set pin [get_pins -quiet -of_objects [$pin instance] -filter is_register_clock]
        }
        if {[llength $pin] == 1} {
            dict set found [get_full_name $pin] $pin
        }
    }
    return [dict values $found]
}

proc worst_slack {paths} {
    set worst ""
    foreach end $paths {
        if {[$end is_unconstrained]} continue
        set slack [sta::time_sta_ui [$end slack]]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return [expr {$worst eq "" ? "untimed" : [format "%.1f" $worst]}]
}

# the mode pins are held by case analysis, so only the other ports carry paths
set inputs {ctl_reset ctl_reset_early ctl_start_valid ctl_start_mode ctl_start_length* in_valid in_data* out_ready bist_mode bist_start scan_in*}
set outputs {ctl_start_ready ctl_idle in_ready out_valid out_data* out_count* out_last out_error bist_done bist_fail* scan_out*}
set table [open $::env(HANDOFF_PORTS) w]
foreach instance {u_engine0 u_engine1 u_engine2 u_engine3} {
    set input_pins [get_pins [lmap port $inputs {string cat $instance/ $port}]]
    set output_pins [get_pins [lmap port $outputs {string cat $instance/ $port}]]

    # top registers on the far side of the edge
    set facing {}
    foreach pin [concat [get_fanin -to $input_pins -flat -startpoints_only] [get_fanout -from $output_pins -flat -endpoints_only]] {
        if {![string match $instance/* [get_full_name $pin]]} {
            lappend facing $pin
        }
    }
    set times [lmap pin [register_clock_pins $facing] {arrival $pin}]
    if {![llength $times]} {
        error "no top registers face $instance"
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]

    set into [worst_slack [find_timing_paths -to $input_pins -path_delay $side -group_path_count 100 -endpoint_path_count 1]]
    set out_of [worst_slack [find_timing_paths -through $output_pins -path_delay $side -group_path_count 100 -endpoint_path_count 1]]
    puts $table [join [list $mode $corner $instance [format "%.1f" [arrival [get_pins $instance/core_clk]]] [llength $times] \
        [format "%.1f" [tcl::mathfunc::min {*}$times]] [format "%.1f" $mean] [format "%.1f" [tcl::mathfunc::max {*}$times]] \
        [dict get {max setup min hold} $side] $into $out_of] "\t"]
}
close $table
