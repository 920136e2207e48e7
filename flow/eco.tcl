set ::clock_tree_built 1
set input $::env(BUILD)/$::env(DESIGN)/route.odb
source flow/setup.tcl
source flow/${design}_settings.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}
set block [ord::get_db_block]

proc report_stage {stage} {
    puts [format "timing %s: setup %.1f ps (tns %.1f ps), hold %.1f ps (tns %.1f ps)" $stage \
        [sta::worst_slack -max -scene slow] [sta::total_negative_slack -max -scene slow] \
        [sta::worst_slack -min -scene fast] [sta::total_negative_slack -min -scene fast]]
}

# timing on extracted wires
# the extracted wires reach the timer only through a SPEF read for each corner.
proc extract {name} {
    global platform build design corners
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build/$name.spef
    foreach corner $corners {
        read_spef -corner $corner $build/$name.spef
    }
    read_sdc flow/$design.sdc
}
define_process_corner -ext_model_index 0 X
extract routed
report_stage "routed"
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -format end

# repair
# swaps to SLVT keep every footprint, so they go first. Cells are added or resized, and the database routed
# again, only for what they leave: a port without its buffer, a hold miss, a setup or slew miss.
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
set ::eco_swaps {}
source flow/port_buffers.tcl
source flow/supply_moves.tcl
global_connect
source flow/setup_swap.tcl
source flow/slew_swap.tcl
source flow/load_split.tcl
set structural [expr {$buffered > 0 || $split_buffers > 0 || [llength $::supply_moved] > 0 || [sta::worst_slack -min -scene fast] < 0 || [sta::worst_slack -max -scene slow] < 0 ||
    [sta::max_slew_violation_count] > 0}]
puts "eco: $buffered port buffers, [expr {$structural ? {cells to add} : {no cells to add}}]"

set changed {}
if {$structural} {
    # nets within 40% of the slew limit are repaired before the reroute, which gives every net a new tree (see
    # flow/load_split.tcl). A limit of 32 loads a net put chains of small fanout buffers on the engine's decoder
    # paths in run e4, which only the extraction after the reroute showed, at -66.7 ps, and is not used.
    repair_design -slew_margin 40
    repair_timing -setup -setup_margin 10 -sequence "unbuffer,sizeup,swap,buffer,clone"
    # a level's settings may ask for more hold margin ahead of the reroute, where its paths move more once routed
    set hold_margin [expr {[info exists eco_hold_margin] ? $eco_hold_margin : 5}]
    set hold_buffers [expr {[info exists eco_hold_buffer_percent] ? $eco_hold_buffer_percent : 2}]
    repair_hold $hold_margin $hold_buffers

    # only new, resized and supply-moved cells may move, so the cells as routed are locked around legalization. A
    # Vt swap keeps the footprint.
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set before [expr {[dict exists $masters $name] ? [dict get $masters $name] : ""}]
        set now [[$inst getMaster] getName]
        if {$before ne "" && [regsub {_(L|R|SL)$} $before {}] eq [regsub {_(L|R|SL)$} $now {}]
                && $name ni $::supply_moved && $name ni $::port_moved} {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
            }
        } else {
            lappend changed $inst
        }
    }
    puts "eco: [llength $changed] cells new or resized"
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
            $inst setPlacementStatus PLACED
        }
    }
}

# rerouting
# incremental global routing left guides that missed pins on a reloaded database, so every signal net is routed
# again from fresh guides.
if {[llength $changed]} {
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    file delete $build/eco_congestion.rpt
    set_global_routing_layer_adjustment $signal_layers 0.25
    global_route -congestion_iterations 30 -congestion_report_file $build/eco_congestion.rpt -allow_congestion
    if {[file exists $build/eco_congestion.rpt]} {
        error "global routing left overflow, listed in $build/eco_congestion.rpt"
    }
    global_connect
    source flow/via_rules.tcl
    source flow/via_supply.tcl
    detailed_route -output_drc $build/eco_drc.rpt -drc_report_iter_step 5 -verbose 1
    check_antennas -report_file $build/eco_antennas.log
    write_db $build/eco.odb
    set ::eco_swaps {}
    extract eco
    source flow/slew_swap.tcl
} else {
    file copy -force $input $build/eco.odb
}
source flow/hold_swap.tcl
# a level's own last step on extracted wires, where it has one
if {[file exists flow/${design}_eco_tail.tcl]} {
    source flow/${design}_eco_tail.tcl
}

# swaps for the final stage
# extraction drops the router's patches from the database in memory, so the database is written ahead of it and
# the swaps made on extracted wires are kept in a list that the final stage applies.
set swaps [open $build/eco_swaps.txt w]
foreach swap $::eco_swaps {
    puts $swaps $swap
}
close $swaps
report_stage "eco"
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
