# the constraints of one mode as the tools read them, with every variable and port budget resolved
set level $::env(HANDOFF_LEVEL)
set mode $::env(SIGNOFF_MODE)
set output $::env(HANDOFF_SDC)
set corners {slow fast}
source scripts/handoff/libraries.tcl
read_db $::env(HANDOFF_DB)
# one extraction serves every corner; read without a corner, the fast corner's clock arrivals came out 6.7 ps
# early at the top (top run t14), and the budgets' reference register was chosen from them
foreach corner $corners {
    read_spef -corner $corner $::env(HANDOFF_SPEF)
}

# the budgets' reference register
# signoff reads the constraints one corner a session, and each session takes the register whose middle arrival
# lies nearest that corner's mean. The timer then counts a budget from that register's late arrival for setup and
# its early one for hold, and registers of one middle arrival differ in the spread between the two: at the top of
# run t14, the register chosen from the middle arrivals at both corners arrived 3.7 ps before signoff's at SS,
# late. This file names one register for both corners, so the top's constraints take the one whose early and late
# arrivals at both corners lie nearest those of the register that signoff takes at each (ties by name). The
# engine's constraints keep the register nearest the mean at both corners.
source /opt/signoff/sdc.tcl
proc arrivals {pin clock} {
    set vertex [lindex [$pin vertices] 0]
    set found {}
    foreach side {min max} {
        dict for {key time} [::clock_arrival::edges $vertex rise $side] {
            lassign $key name corner edge
            if {$name eq $clock && $edge eq "rise"} {
                dict set found $corner $side $time
            }
        }
    }
    return $found
}
proc ::top_port_reference {clock} {
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict size $means]} {
        error "port budgets: $clock has no propagated arrival at its registers"
    }
    set times {}
    dict for {pin corners} $pins {
        set found [arrivals $pin $name]
        set whole 1
        foreach corner [dict keys $means] {
            foreach side {min max} {
                if {![dict exists $found $corner $side]} {
                    set whole 0
                }
            }
        }
        if {!$whole} {
            continue
        }
        dict set times [sta::get_full_name $pin] $found
    }
    # signoff's register at each corner
    set targets {}
    dict for {corner mean} $means {
        set ranked {}
        dict for {label found} $times {
            set middle [expr {([dict get $found $corner min] + [dict get $found $corner max]) / 2}]
            lappend ranked [list [expr {abs($middle - $mean)}] $label]
        }
        set label [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 1]
        dict set targets $corner [dict get $times $label $corner]
        puts [format "port budgets of %s at %s: mean %.2f ps, signoff's reference %s" $name $corner \
            [expr {$mean * 1e12}] $label]
    }
    # the register nearest those at every corner, early and late
    set ranked {}
    dict for {label found} $times {
        set off 0
        dict for {corner target} $targets {
            foreach side {min max} {
                set off [expr {max($off, abs([dict get $found $corner $side] - [dict get $target $side]))}]
            }
        }
        lappend ranked [list $off $label]
    }
    lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label
    puts [format "port budgets of %s: reference %s, within %.2f ps of signoff's at every corner" $name $label \
        [expr {$off * 1e12}]]
    return [list -clock $name -reference_pin [get_pins $label]]
}
if {$level ne "cce_top"} {
    rename ::top_port_reference {}
}
set ::clock_tree_built 1
read_sdc flow/$level.sdc
write_sdc -no_timestamp -digits 4 $output.raw

# the tool's banner and ruled lines are left out, and the units that the kit's libraries set are stated
set raw [open $output.raw]
set sdc [open $output.part w]
puts $sdc "# written by scripts/handoff/sdc.tcl from flow/$level.sdc with SIGNOFF_MODE=$mode"
puts $sdc "# the reason for each case analysis and exception is given beside it in flow/$level.sdc"
puts $sdc "set_units -time ps -capacitance fF"
while {[gets $raw line] >= 0} {
    if {[regexp {^#} $line] || [string trim $line] eq ""} {
        continue
    }
    puts $sdc $line
}
close $raw
close $sdc
file delete $output.raw

# the mean arrival that the budgets count from, for the budget table
set arrival [open $::env(HANDOFF_ARRIVAL) w]
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    foreach corner $corners {
        puts $arrival [format "%s %s %s %.1f" $mode $clock $corner [mean_clock_arrival $clock $corner]]
    }
}
close $arrival

# the file appears only once the session has succeeded, so that make never takes a partial one
file rename -force $output.part $output
