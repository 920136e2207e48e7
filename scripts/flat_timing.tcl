set failures {}
proc fail {reason} {
    lappend ::failures $reason
    puts "FAIL $reason"
}

# inputs
set mode $::env(SIGNOFF_MODE)
set corner $::env(FLAT_CORNER)
set development [expr {[info exists ::env(FLAT_DEVELOPMENT)] && $::env(FLAT_DEVELOPMENT) eq "1"}]
set instances {u_engine0 u_engine1 u_engine2 u_engine3}
set side [dict get {slow max fast min} $corner]
set check [dict get {max setup min hold} $side]
foreach name {TOP_NETLIST ENGINE_NETLIST TOP_SDC} {
    if {![file readable $::env($name)]} {
        fail "input: $name '$::env($name)' cannot be read"
    }
}
# one engine extraction serves every placement, or one is given for each placement in instance order
set top_spef [expr {[info exists ::env(TOP_SPEF)] ? $::env(TOP_SPEF) : ""}]
set engine_spefs [expr {[info exists ::env(ENGINE_SPEF)] ? $::env(ENGINE_SPEF) : ""}]
if {[llength $engine_spefs] == 1} {
    set engine_spefs [lrepeat [llength $instances] $engine_spefs]
}
set annotate [expr {!$development || $top_spef ne ""}]
if {$annotate} {
    if {[llength $engine_spefs] != [llength $instances]} {
        fail "input: ENGINE_SPEF names [llength $engine_spefs] files for [llength $instances] placements"
    }
    foreach file [lsort -unique [concat [list $top_spef] $engine_spefs]] {
        if {$file eq "" || ![file readable $file]} {
            fail "input: SPEF '$file' cannot be read"
        }
    }
}
if {[llength $failures]} {
    puts "flat $mode $corner: FAIL, inputs missing"
    exit 1
}

# libraries
# the engine is linked from its netlist, so its own Liberty view is never read here.
set platform $::env(FLOW_HOME)/platforms/asap7
set suffix [dict get {slow SS fast FF} $corner]
# the kit's libraries give a timing group on an output pin (1212), and the fast ones lack a few arcs that the
# slow ones have (1111)
suppress_msg 1212 1111
# taps and fillers have no timing model, and the link check below tells them from missing cells (198)
suppress_msg 198
# core_clk and mgmt_clk are asynchronous, so their periods have no common multiple to report (1010)
suppress_msg 1010
foreach vt {LVT RVT SLVT} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${suffix}_nldm_${release}.lib*]
    }
    read_liberty $::env(LIBERTY)/asap7sc7p5t_SEQ_${vt}_${suffix}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_32x46.lib

# netlists
read_verilog $::env(ENGINE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design cce_top

set unlinked {}
set leaves 0
set physical 0
set iterator [sta::leaf_instance_iterator]
while {[$iterator has_next]} {
    set instance [$iterator next]
    incr leaves
    if {[[$instance cell] liberty_cell] ne "NULL"} continue
    set signals [lmap pin [get_pins -quiet -of_objects $instance] {
        set net [$pin net]
        expr {$net eq "NULL" || [get_name $net] in {VDD VSS} ? [continue] : $pin}
    }]
    if {[llength $signals]} {
        lappend unlinked "[get_full_name $instance] ([get_name [$instance cell]])"
    } else {
        incr physical
    }
}
$iterator finish
foreach instance $instances {
    set cell [get_cells -quiet $instance]
    if {![llength $cell] || ![get_property $cell is_hierarchical]} {
        lappend unlinked "$instance (not linked to the engine's netlist)"
    }
}
if {[llength $unlinked]} {
    fail "link: no timing model for [llength $unlinked] instances: [join [lrange $unlinked 0 9] {, }]"
} else {
    puts "link: $leaves leaf cells, all but $physical physical cells with a Liberty model, and the engines linked from their netlist"
}

# parasitics
if {$annotate} {
    read_spef $top_spef
    foreach instance $instances file $engine_spefs {
        read_spef -path $instance $file
    }
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
        fail "parasitics: annotation report not understood"
    }

    # drivers are listed one space in and the loads that a partly annotated net misses two spaces in. The
    # tree's dummy loads drive no net, so a driver that loads nothing is counted apart.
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
            continue
        }
        set level [expr {[regexp {^(u_engine\d)/} $driver -> instance] ? $instance : "cce_top"}]
        dict incr missing $level
    }
    set summary [join [lmap {level count} $missing {string cat "$level $count"}] {, }]
    if {[dict size $missing] && $development} {
        puts "note: drivers without parasitics, which the placement estimate leaves out: $summary"
    } elseif {[dict size $missing]} {
        fail "parasitics: drivers without parasitics: $summary"
    } else {
        puts "parasitics: every driver annotated ($idle drive nothing)"
    }
}
if {$annotate && !$development} {
    set ::clock_tree_built 1
}

# port budgets
# the top's constraints count its port delays from the register nearest the mean clock arrival. Its sign-off
# session leaves the engines' registers out, since they lie inside hardened blocks; here they are in the netlist,
# and with them the mean would move, so that this session judged other input and output budgets than sign-off
# does. The reference is therefore taken from the top's own registers: those
# outside the engines, without register files and clock gates, each at the middle of its earliest and latest
# rising arrival, and the one nearest their mean (ties by name).
proc ::top_port_reference {clock} {
    if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
        return [list -clock $clock]
    }
    set_propagated_clock [all_clocks]
    set pins {}
    foreach pin [all_registers -clock_pins -rise_clock $clock] {
        set name [get_full_name $pin]
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match u_engine*/* $name] || [string match fakeregfile* $cell] || [string match ICG* $cell]} {
            continue
        }
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late]} {
            error "port budgets: no clock arrival at $name"
        }
        lappend pins [list $name [expr {($early + $late) / 2.0}]]
    }
    if {![llength $pins]} {
        error "port budgets: no register of $clock outside the engines"
    }
    set mean [expr {[tcl::mathop::+ {*}[lmap pair $pins {lindex $pair 1}]] / [llength $pins]}]
    set ranked [lsort -real -index 1 [lsort -index 0 [lmap pair $pins {list [lindex $pair 0] [expr {abs([lindex $pair 1] - $mean)}]}]]]
    set chosen [lindex $ranked 0 0]
    puts [format "port budgets of %s: %d top registers, mean arrival %.1f ps, reference %s" $clock [llength $pins] $mean $chosen]
    return [list -clock $clock -reference_pin [get_pins $chosen]]
}

# constraints
# the engine's register files have a typical view only, and the top's constraints derate only the offset
# table. The engine's own 10% derate on them is applied here, as its own constraints apply it.
read_sdc $::env(TOP_SDC)
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
if {$annotate && !$development} {
    set_propagated_clock [all_clocks]
}

# endpoints
# check_setup lists an endpoint that only the resets' maximum delay bounds, so such an endpoint counts as
# constrained when a path to it is still timed.
with_output_to_variable unconstrained {
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -generated_clocks -loops
}
set untimed {}
set bounded 0
foreach line [split [string trim $unconstrained] "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Warning: There *" $name]} continue
    set pins [get_pins -quiet $name]
    if {![llength $pins]} {
        set pins [get_ports -quiet $name]
    }
    if {[llength $pins]} {
        with_output_to_variable path [list report_checks -to $pins -path_delay max -format end]
        if {[regexp {\((MET|VIOLATED)\)} $path]} {
            incr bounded
            continue
        }
    }
    lappend untimed $name
}
if {[llength $untimed]} {
    fail "constrained: check_setup lists [llength $untimed] items: [join [lrange $untimed 0 9] {; }]"
} else {
    puts "constrained: check_setup is clean ($bounded endpoints bounded by a maximum delay alone)"
}

# slack
# the slow corner is judged for setup and the fast one for hold, one corner a session
set worst [sta::worst_slack -$side]
set total [total_negative_slack -$side]
set violations [sta::endpoint_violation_count $side]
report_checks -path_delay $side -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay $side -group_path_count 5 -endpoint_path_count 1 -fields {fanout capacitance slew} -digits 1
if {$violations > 0 || $worst < 0} {
    fail [format "%s: worst slack %.1f ps, %d endpoints failing" $check $worst $violations]
}

# slack through the engine ports, for the comparison with the engine's timing views
if {[info exists ::env(PORT_SLACK)] && $::env(PORT_SLACK) ne ""} {
    source scripts/port_slack.tcl
    write_port_slack $::env(PORT_SLACK) $instances $side
    puts "port slack: written to $::env(PORT_SLACK)"
}

# register file pins
# each group is a pin set of one macro: the read request, the write request and the read data. Every pin of a
# group must lie on a timed path, so an exception that covers some of them shows here.
set groups {
    read {ren_in raddr_in*}
    write {wen_in waddr_in* wdata_in* wmask_in*}
    data {rdata_out*}
}
set macros [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64 || ref_name == fakeregfile_32x46"]
puts [format "macro pins, %s slack in ps (%d macros)" $check [llength $macros]]
set untimed {}
set failing {}
foreach macro [lsort [lmap cell $macros {get_full_name $cell}]] {
    set line [format "  %-36s" $macro]
    foreach {group patterns} $groups {
        set pins [get_pins -quiet [lmap pattern $patterns {string cat $macro/ $pattern}]]
        if {$group eq "data"} {
            set ends [find_timing_paths -through $pins -path_delay $side -group_path_count 100000 -endpoint_path_count 1]
        } else {
            set ends [find_timing_paths -to $pins -path_delay $side -group_path_count [llength $pins] -endpoint_path_count 1]
        }
        set timed {}
        set slack ""
        foreach end $ends {
            if {[$end is_unconstrained]} continue
            foreach pin [[$end path] pins] {
                if {$pin in $pins} {
                    dict set timed [get_full_name $pin] 1
                }
            }
            set time [sta::time_sta_ui [$end slack]]
            if {$slack eq "" || $time < $slack} {
                set slack $time
            }
        }
        set missing [expr {[llength $pins] - [dict size $timed]}]
        if {![llength $pins] || $missing} {
            lappend untimed "$macro $group ($missing of [llength $pins] pins)"
        }
        if {$slack eq ""} {
            append line [format " %5s %8s" $group untimed]
            continue
        }
        if {$slack < 0} {
            lappend failing "$macro $group"
        }
        append line [format " %5s %8.1f" $group $slack]
    }
    puts $line
}
if {[llength $untimed]} {
    fail "macro pins: pins off every timed path in [llength $untimed] groups: [join [lrange $untimed 0 9] {, }]"
}
if {[llength $failing]} {
    fail "macro pins: negative slack in [llength $failing] groups: [join [lrange $failing 0 9] {, }]"
}

# clock arrival at the partition edge
# a register's insertion delay is taken midway between its early and late arrival, which the derates set apart
proc insertion_delay {pin} {
    if {!$::propagated} {
        return 0.0
    }
    set vertex [lindex [$pin vertices] 0]
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ \S+ \S+ core_clk \^ \(clock prop\)} [$path tag]]} {
                lappend times($side) [$path arrival]
            }
        }
        $paths finish
    }
    if {![info exists times(min)] || ![info exists times(max)]} {
        return ""
    }
    set early [tcl::mathfunc::min {*}$times(min)]
    set late [tcl::mathfunc::max {*}$times(max)]
    return [sta::time_sta_ui [expr {($early + $late) / 2}]]
}

proc register_clocks {pins} {
    set clocks {}
    foreach pin $pins {
        if {![get_property $pin is_register_clock]} {
            set pin [get_pins -quiet -of_objects [$pin instance] -filter is_register_clock]
        }
        if {[llength $pin] == 1} {
            dict set clocks [get_full_name $pin] $pin
        }
    }
    return $clocks
}

proc spread {clocks} {
    set times {}
    dict for {name pin} $clocks {
        set time [insertion_delay $pin]
        if {$time eq ""} {
            lappend ::unclocked $name
        } else {
            lappend times $time
        }
    }
    if {![llength $times]} {
        return {0 0 0 0}
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    return [list [llength $times] [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
}

set inputs {ctl_start_valid ctl_start_mode ctl_start_length* in_valid in_data* out_ready bist_mode bist_start}
set resets {ctl_reset ctl_reset_early}
set outputs {ctl_start_ready ctl_idle in_ready out_valid out_data* out_count* out_last out_error bist_done bist_fail*}
set propagated [get_property [get_clocks core_clk] is_propagated]
set unclocked {}
set empty {}
set means {}
puts "clock insertion delay at the engine ports in ps, $corner corner (registers, least, mean, most)"
if {!$propagated} {
    puts "  the clocks are ideal, so every insertion delay reads 0"
}
foreach instance $instances {
    set input_pins [get_pins [lmap port $inputs {string cat $instance/ $port}]]
    set reset_pins [get_pins [lmap port $resets {string cat $instance/ $port}]]
    set output_pins [get_pins [lmap port $outputs {string cat $instance/ $port}]]
    set receiving [get_fanout -from $input_pins -flat -endpoints_only]
    set sending [get_fanin -to $output_pins -flat -startpoints_only]
    set feeding [get_fanin -to [concat $input_pins $reset_pins] -flat -startpoints_only]
    set taking [get_fanout -from $output_pins -flat -endpoints_only]
    set inside [lmap pin [concat $receiving $sending] {
        expr {[string match $instance/* [get_full_name $pin]] ? $pin : [continue]}
    }]
    set outside [lmap pin [concat $feeding $taking] {
        expr {[string match $instance/* [get_full_name $pin]] ? [continue] : $pin}
    }]
    foreach {group pins} [list engine $inside top $outside] {
        set figures [spread [register_clocks $pins]]
        if {[lindex $figures 0] == 0} {
            lappend empty "$instance $group"
        }
        dict set means $group $instance [lindex $figures 2]
        puts [format "  %-10s %-7s %5d %8.1f %8.1f %8.1f" $instance $group {*}$figures]
    }
}
foreach group {engine top} {
    set values [dict values [dict get $means $group]]
    puts [format "  spread of the mean over the four placements, %s registers: %.1f ps" $group \
        [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
}
dict for {instance mean} [dict get $means engine] {
    puts [format "  %s: engine port registers %+.1f ps against the top registers facing them" $instance \
        [expr {$mean - [dict get $means top $instance]}]]
}
puts "  the locked limits set no clock skew or latency at the partition ports, so these figures carry no verdict"
if {[llength $unclocked]} {
    fail "skew: [llength $unclocked] port registers without a core_clk arrival: [join [lrange $unclocked 0 9] {, }]"
}
if {[llength $empty]} {
    fail "skew: no port registers found for [join $empty {, }]"
}

# partition budgets
# the engine is constrained from the mean clock arrival at its registers, with a share of the period for the
# outside of each port. The shares are read here at the first cells beyond the edge, with the wire, against the
# mean insertion delay of the engine's port registers.
proc latest_arrival {pins} {
    set latest ""
    foreach pin $pins {
        set path [sta::vertex_worst_arrival_path [lindex [$pin vertices] 0] max]
        if {$path ne "NULL"} {
            set time [sta::time_sta_ui [$path arrival]]
            if {$latest eq "" || $time > $latest} {
                set latest $time
            }
        }
    }
    return $latest
}

proc first_loads {pins instance inside} {
    set loads {}
    foreach pin [get_fanout -from $pins -flat -pin_levels 1] {
        if {[get_property $pin direction] eq "input" && [string match $instance/* [get_full_name $pin]] == $inside} {
            lappend loads $pin
        }
    }
    return $loads
}

if {$side eq "max"} {
    set period [get_property [get_clocks core_clk] period]
    if {$mode in {shift capture}} {
        set budgets {inputs 1000 resets 1000 outputs 1000}
    } else {
        set budgets {inputs 700 resets 500 outputs 700}
    }
    puts "partition budgets in ps, against the engine's mean port register arrival (share used, budget)"
    set untimed {}
    foreach instance $instances {
        set reference [dict get $means engine $instance]
        set line [format "  %-10s" $instance]
        foreach {group ports} [list inputs $inputs resets $resets outputs $outputs] {
            set pins [get_pins [lmap port $ports {string cat $instance/ $port}]]
            set latest [latest_arrival [first_loads $pins $instance [expr {$group ne "outputs"}]]]
            if {$latest eq ""} {
                lappend untimed "$instance $group"
                append line [format " %7s %8s" $group untimed]
                continue
            }
            set budget [dict get $budgets $group]
            set used [expr {$latest - $reference}]
            # the engine's outputs leave their budget to the outside, and the rest of the period is the engine's
            if {$group eq "outputs"} {
                set budget [expr {$period - $budget}]
            }
            append line [format " %7s %6.1f %6.1f" $group $used $budget]
            if {$used > $budget} {
                append line " over"
            }
        }
        puts $line
    }
    puts "  a share over its budget is a path that the engine's own constraints do not cover"
    if {[llength $untimed]} {
        fail "budgets: no arrival at the edge of [join $untimed {, }]"
    }
}

# result
set figures [format "%s worst %.1f ps, TNS %.1f ps, %d failing endpoints" $check $worst $total $violations]
if {[llength $failures]} {
    puts "flat $mode $corner: $figures: FAIL ([llength $failures] failed)"
    exit 1
}
if {$development} {
    puts "flat $mode $corner: $figures: DEVELOPMENT RUN with ideal clocks, no verdict"
    exit 0
}
puts "flat $mode $corner: $figures: PASS"
