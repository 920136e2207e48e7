set ::env(TIMING_VIEW) 1
set ::clock_tree_built 1
set input $::env(BUILD)/$::env(DESIGN)/final.odb
source flow/setup.tcl

# parasitics
# the port budgets count from the mean clock arrival, so the SDC is read again once the wires are extracted.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$design.spef
read_spef $build/$design.spef
read_sdc flow/$design.sdc
# the view's port delays take no reference pin, so nothing else marks the clock propagated
set_propagated_clock [all_clocks]

# timing view of this corner
# the arcs are measured at the slew that the top's tree brings to the engine's clock pin (top run t5)
set corner $::env(CORNER)
set_input_transition [dict get {slow 23 typical 18 fast 14} $corner] [get_ports core_clk]
set view $build/${design}_$corner.lib
write_timing_model -scene $corner -library_name ${design}_$corner -cell_name $design $view

# arc corrections
# write_timing_model leaves the SDC's derates out of every arc, times each input from an ideal edge, and takes
# clock-to-output from the latest arrival with only the driving cell's own load table, so an output without a
# port buffer misses the wire between its register and the pin. The top derates the view's delays again, but
# not its setup and hold arcs, it reads hold from the fast view, and its spine wires bring slews of up to about
# 140 ps to the pins. Each check arc is therefore rewritten as a table of the derated margin over the input's
# slew, from the change in its port's slack, and each clock-to-output table is measured at its own loads, from
# the earliest arrival in the fast view and the latest in the others.
# the slews are dense enough that a straight line between two of them follows the cells' delay, which grows
# ever more slowly with the input slew: with points at 100 and 200 ps, scan_in[3] of u_engine1, reached at 156 ps,
# read 3.7 ps more setup margin through e4's slow view than flat (engine run e4, top run t8), 1.5 ps of it the
# first hold buffer's delay between the two points.
set slews {5 15 25 40 60 80 100 130 160 200 250 320 400}
set side [dict get {slow max typical max fast min} $corner]
set channel [open $view r]
set lines [split [read $channel] "\n"]
close $channel
set corrections {}
set loads {}
set pin ""
set type ""
foreach line $lines {
    if {[regexp {^\s*pin\("(.+)"\)} $line -> pin]} {
        set type ""
    } elseif {[regexp {^\s*timing_type : (\S+);} $line -> type]} {
    } elseif {$type eq "rising_edge" && [regexp {^\s*index_1\("(.*)"\);} $line -> values]} {
        dict set loads $pin [lmap value [split $values ,] {expr {double($value)}}]
    }
}
# the top's own constraints take their port delays from a reference pin, which the derates move, so its
# hand-off views are written as the tool gives them.
if {$design eq "cce_engine"} {
    # the mode pins are held by case analysis in every signed-off mode, and their arcs are left as written
    set timed_inputs [lmap port [all_inputs -no_clocks] {expr {[get_name $port] in {scan_en test_mode} ? [continue] : $port}}]
    set checks {max setup_rising min hold_rising}
    unset_timing_derate
    set nominal {}
    foreach port $timed_inputs {
        foreach {check type} $checks {
            foreach rf {rise fall} {
                dict set nominal "[get_name $port] $type ${rf}_constraint" [get_property $port slack_${check}_$rf]
            }
        }
    }

    # the SDC is read again for its derates
    read_sdc flow/$design.sdc
    set_propagated_clock [all_clocks]
    set derated {}
    foreach slew $slews {
        set_input_transition $slew $timed_inputs
        dict for {key base} $nominal {
            lassign $key name type table
            set check [dict get {setup_rising max hold_rising min} $type]
            dict lappend derated $key [get_property [get_ports $name] slack_${check}_[lindex [split $table _] 0]]
        }
    }
    dict for {key base} $nominal {
        set offsets [lmap value [dict get $derated $key] {expr {$base - $value}}]
        if {[string is double -strict $base] && abs($base) < 1e6 && [lsort -unique $offsets] ne "0.0"} {
            dict set corrections $key [list add $offsets]
        }
    }

    # clock-to-output, one load at a time and without the derates
    unset_timing_derate
    set measured {}
    foreach load [lsort -real -unique [concat {*}[dict values $loads]]] {
        set_load $load [all_outputs]
        dict for {name values} $loads {
            set port [get_ports $name]
            foreach candidate [get_fanin -to $port -flat -pin_levels 1] {
                if {[get_full_name $candidate] eq $name} {
                    foreach rf {rise fall} {
                        dict set measured "$name cell_$rf $load" [get_property $candidate arrival_${side}_$rf]
                        dict set measured "$name ${rf}_transition $load" [get_property $candidate slew_${side}_$rf]
                    }
                }
            }
        }
    }
    dict for {name values} $loads {
        foreach table {cell_rise cell_fall rise_transition fall_transition} {
            dict set corrections "$name rising_edge $table" \
                [list set [lmap load $values {dict get $measured "$name $table $load"}]]
        }
    }
}

# the view's tables are edited in place, and an arc and its correction must pair up exactly
set used {}
set edited {}
set pin ""
set type ""
set table ""
set index [join [lmap slew $slews {format %.5f $slew}] ", "]
foreach line $lines {
    if {[regexp {^\s*pin\("(.+)"\)} $line -> pin]} {
        set type ""
    } elseif {[regexp {^\s*timing_type : (\S+);} $line -> type]} {
    } elseif {[regexp {^(\s*)(\w+)\(([^)]*)\) \{} $line -> indent table template]} {
        if {$template eq "scalar" && [dict exists $corrections "$pin $type $table"]} {
            lappend edited "$indent$table\(input_transition) \{" "$indent  index_1(\"$index\");"
            continue
        }
    } elseif {[regexp {^(\s*values\(")(.*)("\);)$} $line -> head numbers tail] && [dict exists $corrections "$pin $type $table"]} {
        set key "$pin $type $table"
        dict set used $key 1
        lassign [dict get $corrections $key] how values
        if {$how eq "add"} {
            set values [lmap offset $values {expr {$numbers + $offset}}]
        } elseif {[llength $values] != [llength [split $numbers ,]]} {
            error "views: $key has [llength [split $numbers ,]] values and [llength $values] measurements"
        }
        set line $head[join [lmap value $values {format %.5f $value}] ", "]$tail
    }
    lappend edited $line
    if {[regexp {^\s*nom_voltage\s*:} $line]} {
        lappend edited "" "  lu_table_template(input_transition) \{" "    variable_1 : constrained_pin_transition;" \
            "    index_1(\"$index\");" "  \}"
    }
}
set unused [lmap key [dict keys $corrections] {expr {[dict exists $used $key] ? [continue] : $key}}]
if {[llength $unused]} {
    error "views: [llength $unused] corrections found no arc in $view: [lrange $unused 0 4]"
}
set channel [open $view w]
puts -nonewline $channel [join $edited "\n"]
close $channel
puts [format "views: %d tables of %s rewritten" [dict size $corrections] $view]

# the kit has one set of extraction rules, so the netlist, SPEF and abstract come with the typical corner
if {$corner eq "typical"} {
    write_verilog $build/$design.v
    if {$design ne "cce_engine"} {
        write_abstract_lef -bloat_occupied_layers $build/$design.lef
    }
}
