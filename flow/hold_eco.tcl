# hold repair on the last extraction, with a routing round of its own
# The ECO repairs hold on the first extraction and then routes every net again, the clock nets too. In top run
# t8 that took hold at FF from the ECO's 16 ps margin to -18.4 ps ahead of its swaps, on scan-shift paths: the
# repair had timed a split net on its old wires (g_pair[0].egress_control[15] kept its 14.3 fF of scan-out load
# in the repair, then drove 1.7 fF and was 22 ps faster), and the new route made the clock trunk net after
# clkbuf_0_core_clk 8.7 ps slower. This stage reads the database with the ECO's swaps made and the parasitics
# extracted from it, repairs the hold misses that remain with buffers, and routes again only the nets whose pins
# changed, so no clock wire moves. With hold met it writes the database unchanged.
set ::clock_tree_built 1
set input $::env(BUILD)/$::env(DESIGN)/eco_swapped.odb
source flow/setup.tcl
source flow/${design}_settings.tcl
# a level's own settings for this stage, where it has them
if {[file exists flow/${design}_hold_eco.tcl]} {
    source flow/${design}_hold_eco.tcl
}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}
set block [ord::get_db_block]

proc report_stage {stage} {
    puts [format "timing %s: setup %.1f ps (tns %.1f ps), hold %.1f ps (tns %.1f ps)" $stage \
        [sta::worst_slack -max -scene slow] [sta::total_negative_slack -max -scene slow] \
        [sta::worst_slack -min -scene fast] [sta::total_negative_slack -min -scene fast]]
}
# the wires as the ECO routed them; the swaps keep every footprint, so the extraction of the ECO's database serves
proc read_extraction {name} {
    global build corners design
    foreach corner $corners {
        read_spef -corner $corner $build/$name.spef
    }
    read_sdc flow/$design.sdc
}
read_extraction eco
report_stage "eco"

# the repair: a miss below the trigger is repaired to the margin, which covers the new buffers' own wires
set trigger [expr {[info exists hold_eco_trigger] ? $hold_eco_trigger : 3.0}]
set margin [expr {[info exists hold_eco_margin] ? $hold_eco_margin : 6.0}]
set ::eco_swaps {}
if {[sta::worst_slack -min -scene fast] >= $trigger} {
    puts "hold eco: hold met at FF with [format %.1f $trigger] ps, no cells to add"
    file copy -force $input $build/hold_eco.odb
} else {
    set masters {}
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    set pins_before {}
    global_route -start_incremental
    repair_hold $margin 2
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
            }
        } else {
            lappend changed $inst
        }
    }
    puts "hold eco: [llength $changed] cells new or resized"
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
            $inst setPlacementStatus PLACED
        }
    }
    # the nets on the pins of every new or resized cell lose their wires; a net of the clock is never among them,
    # since hold buffers go on data pins only, and the stage stops if one is
    set nets {}
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$net getSigType] eq "CLOCK"} {
                error "hold eco: [$inst getName] is on the clock net [$net getName]"
            }
            dict set nets [$net getName] $net
        }
    }
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "hold eco: [dict size $nets] nets routed again"
    # the routed wires already fill some tiles past the global router's capacity, which the detailed router packs
    # more densely (top run t14 stopped here on GRT-0116 with 182 buffers), so the overflow is left to it
    global_route -end_incremental -congestion_report_file $build/hold_eco_congestion.rpt -allow_congestion
    global_connect
    # the supply via arrays stay as the ECO trimmed them beside the cells' own V1 (flow/via_supply.tcl): the
    # cells that this stage adds are buffers
    source flow/via_rules.tcl
    # the detailed router can stop at pin access on a routed cell (top run t15: DRT-1231 on the D pin of
    # u_collector.u_buffer.storage[2][112] after 247 hold buffers). That cell's signal nets then lose their wires
    # too, get guides of their own, and the router runs again, at most four times.
    for {set attempt 1} {1} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $build/hold_eco_drc.rpt -drc_report_iter_step 5 -verbose 1} error]
        set text [utl::teeStringEnd]
        if {!$failed} {
            break
        }
        if {$attempt > 4 || ![regexp {Pin (\S+) does not have access point} $text -> pin]} {
            error $error
        }
        set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\\ {}} $name]]
        }
        if {$inst eq "NULL"} {
            error "hold eco: no instance $name for the pin without access, $pin"
        }
        global_route -start_incremental
        set freed {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
                continue
            }
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            lappend freed [$net getName]
        }
        puts "hold eco: no access point at $pin, routing again with the wires of [join $freed {, }] taken out"
        global_route -end_incremental -congestion_report_file $build/hold_eco_congestion.rpt -allow_congestion
    }
    check_antennas -report_file $build/hold_eco_antennas.log
    write_db $build/hold_eco.odb

    # the result on its own extraction; swaps that keep every footprint mend what is left, as in the ECO
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build/hold_eco.spef
    read_extraction hold_eco
    report_stage "hold eco routed"
    source flow/hold_swap.tcl
}
if {[info exists hold_eco_setup_swap] && $hold_eco_setup_swap} {
    source flow/setup_swap.tcl
}
set swaps [open $build/hold_eco_swaps.txt w]
foreach swap $::eco_swaps {
    puts $swaps $swap
}
close $swaps
report_stage "hold eco"
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
