set failures {}
proc fail {reason} {
    lappend ::failures $reason
    puts "FAIL $reason"
}
source scripts/port_slack.tcl

# inputs
set corner $::env(FLAT_CORNER)
set side [dict get {slow max fast min} $corner]
set check [dict get {max setup min hold} $side]
set instances {u_engine0 u_engine1 u_engine2 u_engine3}
set view $::env(ENGINE_VIEWS)/cce_engine_$corner.lib
foreach file [list $::env(TOP_NETLIST) $::env(TOP_SDC) $::env(TOP_SPEF) $view $::env(FLAT_PORT_SLACK)] {
    if {![file readable $file]} {
        fail "input: '$file' cannot be read"
    }
}
if {[llength $failures]} {
    puts "views $corner: FAIL, inputs missing"
    exit 1
}

# libraries
set platform $::env(FLOW_HOME)/platforms/asap7
set suffix [dict get {slow SS fast FF} $corner]
suppress_msg 1212 1111 198 1010
foreach vt {LVT RVT SLVT} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${suffix}_nldm_${release}.lib*]
    }
    read_liberty $::env(LIBERTY)/asap7sc7p5t_SEQ_${vt}_${suffix}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeregfile_32x46.lib
read_liberty $view

# netlist
# the engines are linked to their timing view, as at the top's own sign-off
read_verilog $::env(TOP_NETLIST)
link_design cce_top
foreach instance $instances {
    set cell [get_cells -quiet $instance]
    if {![llength $cell] || [get_property $cell is_hierarchical] || [get_property $cell ref_name] ne "cce_engine"} {
        fail "link: $instance is not linked to the engine's view"
    }
}

# parasitics
read_spef $::env(TOP_SPEF)
with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    fail "parasitics: annotation report not understood"
} else {
    puts "parasitics: $unannotated drivers without parasitics"
}

# constraints
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# slack through every engine port, through the views and flat
# both sessions share the top's netlist, wires and clock tree up to each engine pin, so a difference in the
# slack through an input, or in the arrival beyond an output, is the view's own error there.
write_port_slack $::env(VIEW_PORT_SLACK) $instances $side
if {[catch {read_port_slack $::env(FLAT_PORT_SLACK) $side} flat]} {
    fail "flat table: $flat"
    set flat {}
}
if {[catch {read_port_slack $::env(VIEW_PORT_SLACK) $side} through_view]} {
    fail "view table: $through_view"
    set through_view {}
}
set differences {}
set untimed {}
set unmatched {}
dict for {port slack} $flat {
    if {![dict exists $through_view $port]} {
        lappend unmatched "$port (not in the view's table)"
        continue
    }
    set other [dict get $through_view $port]
    if {$slack eq "untimed" && $other eq "untimed"} {
        lappend untimed $port
    } elseif {$slack eq "untimed" || $other eq "untimed"} {
        lappend unmatched "$port (flat $slack, view $other)"
    } else {
        lappend differences [list [expr {$other - $slack}] $port $slack $other]
    }
}
dict for {port slack} $through_view {
    if {![dict exists $flat $port]} {
        lappend unmatched "$port (not in the flat table)"
    }
}
if {[llength $unmatched]} {
    fail "ports: [llength $unmatched] ports timed on one side only or missing: [join [lrange $unmatched 0 9] {, }]"
}
if {[llength $untimed]} {
    fail "ports: [llength $untimed] ports without a timed path in either session: [join [lrange $untimed 0 9] {, }]"
}
if {![llength $differences]} {
    fail "ports: no port compared"
}

# worst differences
# a positive difference is slack that the view shows and flat timing does not
set tolerance 3.0
set ranked [lsort -real -decreasing -index 0 [lmap item $differences {linsert $item 0 [expr {abs([lindex $item 0])}]}]]
puts [format "engine ports, %s corner, through the view against flat, worst differences in ps" $corner]
puts [format "  (%s slack at the inputs, arrival at the outputs, negative for setup)" $check]
puts [format "  %-28s %9s %9s %9s" port flat view difference]
foreach item [lrange $ranked 0 11] {
    lassign $item size difference port slack other
    puts [format "  %-28s %9.2f %9.2f %+9.2f" $port $slack $other $difference]
}
foreach {group pattern} {inputs input outputs output} {
    set values {}
    foreach item $differences {
        lassign $item difference port
        if {[get_property [get_pins $port] direction] eq $pattern} {
            lappend values $difference
        }
    }
    if {[llength $values]} {
        puts [format "  %-8s %4d ports, difference from %+.2f to %+.2f ps" $group [llength $values] \
            [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
}
set over [lmap item $ranked {expr {[lindex $item 0] > $tolerance ? [lindex $item 2] : [continue]}}]
if {[llength $over]} {
    fail [format "views: %d ports differ from flat timing by more than %.1f ps, worst %+.2f ps at %s" [llength $over] \
        $tolerance [lindex $ranked 0 1] [lindex $ranked 0 2]]
}

# result
set figures [format "%d ports, worst difference %+.2f ps" [llength $differences] [expr {[llength $ranked] ? [lindex $ranked 0 1] : 0}]]
if {[llength $failures]} {
    puts "views $corner: $figures: FAIL ([llength $failures] failed)"
    exit 1
}
puts "views $corner: $figures: PASS"
