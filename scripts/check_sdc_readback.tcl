set failures {}
proc fail {reason} {
    lappend ::failures $reason
    puts "FAIL $reason"
}

# lines that a command printed as warnings or errors
proc complaints {text} {
    lmap line [split $text "\n"] {
        expr {[regexp {^(Warning|Error)} $line] ? $line : [continue]}
    }
}

# inputs
set level $::env(READBACK_LEVEL)
set mode $::env(READBACK_MODE)
set corner $::env(READBACK_CORNER)
set label "$level $mode $corner"
set side [dict get {slow max fast min} $corner]
set files [list $::env(READBACK_NETLIST) $::env(READBACK_SPEF) $::env(READBACK_SDC)]
if {$level eq "cce_top"} {
    lappend files $::env(READBACK_ENGINE_VIEW)
}
foreach file $files {
    if {![file readable $file]} {
        fail "input: '$file' cannot be read"
    }
}
if {[llength $failures]} {
    puts "readback $label: FAIL, inputs missing"
    exit 1
}

# libraries
# the same set as the hand-off's own session reads, one corner here. The engine is read by its handed-off view.
set platform $::env(FLOW_HOME)/platforms/asap7
set suffix [dict get {slow SS fast FF} $corner]
# the kit's libraries give a timing group on an output pin (1212), and the fast ones lack a few arcs that the
# slow ones have (1111). Taps and fillers have no timing model, and the link check below tells them apart (198).
suppress_msg 1212 1111 198
foreach vt {LVT RVT SLVT} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${suffix}_nldm_${release}.lib*]
    }
    read_liberty $::env(LIBERTY)/asap7sc7p5t_SEQ_${vt}_${suffix}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_32x46.lib
if {$level eq "cce_top"} {
    read_liberty $::env(READBACK_ENGINE_VIEW)
}

# netlist
read_verilog $::env(READBACK_NETLIST)
link_design $level
set unlinked {}
set physical 0
set iterator [sta::leaf_instance_iterator]
while {[$iterator has_next]} {
    set instance [$iterator next]
    if {[[$instance cell] liberty_cell] ne "NULL"} continue
    set signals [lmap pin [get_pins -quiet -of_objects $instance] {
        expr {[$pin net] eq "NULL" ? [continue] : $pin}
    }]
    if {[llength $signals]} {
        lappend unlinked "[get_full_name $instance] ([get_name [$instance cell]])"
    } else {
        incr physical
    }
}
$iterator finish
if {$level eq "cce_top"} {
    foreach instance {u_engine0 u_engine1 u_engine2 u_engine3} {
        set cell [get_cells -quiet $instance]
        if {![llength $cell] || [get_property $cell ref_name] ne "cce_engine" || [get_property $cell is_hierarchical]} {
            lappend unlinked "$instance (not linked to the engine's view)"
        }
    }
}
if {[llength $unlinked]} {
    fail "link: no timing model for [llength $unlinked] instances: [join [lrange $unlinked 0 9] {, }]"
}

# parasitics
with_output_to_variable log {read_spef $::env(READBACK_SPEF)}
set problems [complaints $log]
if {[llength $problems]} {
    fail "parasitics: read_spef gave warnings ([llength $problems]): [join [lrange $problems 0 4] {; }]"
}
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
    fail "parasitics: annotation report not understood"
}

# the tree's dummy loads and unused ports drive no net, so a driver that loads nothing is counted apart
set missing {}
set idle 0
foreach line [split $annotation "\n"] {
    if {![regexp {^ (\S+)$} $line -> driver]} continue
    set pin [get_pins -quiet $driver]
    if {![llength $pin]} {
        set pin [get_ports -quiet $driver]
    }
    set loads [lmap load [get_fanout -from $pin -flat -pin_levels 1] {
        expr {[get_full_name $load] eq $driver ? [continue] : $load}
    }]
    if {[llength $pin] == 1 && ![llength $loads]} {
        incr idle
    } else {
        lappend missing $driver
    }
}
if {[llength $missing]} {
    fail "parasitics: [llength $missing] drivers without parasitics: [join [lrange $missing 0 9] {, }]"
} else {
    puts "parasitics: every driver annotated ($idle drive nothing), $physical physical cells without a timing model"
}

# constraints
# a name that the file gives and the netlist lacks is only a warning to the timer, and drops its constraint
with_output_to_variable log {read_sdc $::env(READBACK_SDC)}
set problems [complaints $log]
if {[llength $problems]} {
    fail "constraints: read_sdc gave warnings ([llength $problems]): [join [lrange $problems 0 4] {; }]"
}

# clock arrival at the port budgets' reference registers
# the file names one register for both corners, where signoff takes the one nearest the mean at each corner
set_cmd_units -time ps -capacitance fF
set file [open $::env(READBACK_SDC)]
set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} [read $file]]]
close $file
foreach reference $references {
    regexp {\{([^\}]+)\}} $reference -> name
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        fail "constraints: reference register $name is not in the netlist"
        continue
    }
    puts [format "reference %s: clock arrival %.3f ps early, %.3f ps late" $name \
        [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}

# worst slack of each check
set worst {}
foreach end [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
    if {[$end is_unconstrained]} continue
    set role [string map {" " _} [$end check_role]]
    set slack [sta::time_sta_ui [$end slack]]
    if {![dict exists $worst $role] || $slack < [lindex [dict get $worst $role] 0]} {
        dict set worst $role [list $slack $end]
    }
}
if {![dict size $worst]} {
    fail "slack: no constrained endpoint at the $corner corner"
}
# the path ends go stale at the next report, so only names are kept
set endpoints {}
dict for {role found} $worst {
    lassign $found slack end
    set start [get_full_name [get_property $end startpoint]]
    set endpoint [get_property $end endpoint]
    dict set endpoints $role [list [$endpoint is_top_level_port] [get_full_name $endpoint]]
    puts [format "slack %s %.3f ps, %s to %s" $role $slack $start [get_full_name $endpoint]]
}

# the worst path of each check, for tracing
dict for {role found} $endpoints {
    lassign $found port name
    puts "worst $role path"
    report_checks -path_delay $side -to [expr {$port ? [get_ports $name] : [get_pins $name]}] \
        -format full_clock_expanded -fields {slew capacitance input_pin} -digits 3
}

if {[llength $failures]} {
    puts "readback $label: FAIL"
    exit 1
}
puts "readback $label: done"
