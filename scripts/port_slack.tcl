proc port_slack_pins {instance} {
    set pins {}
    foreach pin [get_pins $instance/*] {
        if {[get_name $pin] ni {core_clk scan_en test_mode VDD VSS} && [get_property $pin direction] in {input output}} {
            lappend pins $pin
        }
    }
    return $pins
}

# worst slack through one partition input, taken at the leaf pins that only it feeds inside the partition, or at
# the pin itself on a hardened partition. An output gives its arrival at the leaf loads outside, signed so that a
# larger figure is more slack, because its paths may end at a top port whose budget counts from the session's
# own mean clock arrival.
proc port_slack {pin instance side} {
    # an input fed straight from a top port starts from that port's budget, which counts from the session's own
    # mean clock arrival, so the port's arrival is taken out of its slack
    set input [expr {[get_property $pin direction] eq "input"}]
    set shift 0.0
    set sources [expr {$input ? [get_fanin -to $pin -flat -startpoints_only] : {}}]
    if {[llength $sources] == 1 && [string first / [get_full_name [lindex $sources 0]]] < 0} {
        set arrival [get_property [lindex $sources 0] arrival_${side}_rise]
        set shift [expr {$side eq "max" ? -$arrival : $arrival}]
    }

    # the resets reach hundreds of registers through logic, and flat, OpenSTA's pin slack there read up to 28 ps
    # more than the worst path that report_checks finds through the same pin
    if {[get_name $pin] in {ctl_reset ctl_reset_early}} {
        set path [lindex [find_timing_paths -through $pin -path_delay $side -group_path_count 1 -endpoint_path_count 1] 0]
        return [expr {$path eq "" ? "" : [get_property $path slack] - $shift}]
    }
    set hardened [expr {![get_property [get_cells $instance] is_hierarchical]}]
    if {$hardened && $input} {
        set loads [list $pin]
    } else {
        set loads {}
        foreach load [get_fanout -from $pin -flat -pin_levels 1] {
            if {[get_property $load direction] eq "input" && [string match $instance/* [get_full_name $load]] == $input} {
                lappend loads $load
            }
        }
    }
    set worst ""
    foreach load $loads {
        if {$input} {
            set slack [get_property $load slack_$side]
        } else {
            set slack ""
            foreach rf {rise fall} {
                set arrival [get_property $load arrival_${side}_$rf]
                if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
                    set arrival [expr {$side eq "max" ? -$arrival : $arrival}]
                    if {$slack eq "" || $arrival < $slack} {
                        set slack $arrival
                    }
                }
            }
        }
        if {[string is double -strict $slack] && abs($slack) < 1e6 && ($worst eq "" || $slack < $worst)} {
            set worst $slack
        }
    }
    return [expr {$worst eq "" || !$input ? $worst : $worst - $shift}]
}

# one line a port: its name and its worst slack in ps, or untimed
proc write_port_slack {file instances side} {
    set channel [open $file w]
    puts $channel "port slack $side"
    foreach instance $instances {
        foreach pin [port_slack_pins $instance] {
            set slack [port_slack $pin $instance $side]
            puts $channel [format "%s %s" [get_full_name $pin] [expr {$slack eq "" ? "untimed" : [format %.2f $slack]}]]
        }
    }
    close $channel
}

proc read_port_slack {file side} {
    set table {}
    set channel [open $file r]
    set lines [split [string trim [read $channel]] "\n"]
    close $channel
    if {[lindex $lines 0] ne "port slack $side"} {
        error "$file: no port slack $side table"
    }
    foreach line [lrange $lines 1 end] {
        if {![regexp {^(\S+) (untimed|-?[0-9]+\.[0-9]+)$} $line -> name slack]} {
            error "$file: line not understood: $line"
        }
        dict set table $name $slack
    }
    return $table
}
