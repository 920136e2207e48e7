# hold by Vt swap
# a hold miss left on extracted wires, where moved clock buffers shift the registers' arrivals after the last
# repair, is mended without new wires: a cell on the worst hold path at FF goes to its next slower flavour (SLVT to
# LVT, LVT to RVT), the one with the most setup slack first, while that slack stays above 40 ps. The footprints
# stay, so no wire moves, and the swaps join the list that the final stage applies. In the session that swaps a
# flip-flop's master, OpenSTA then reads setup wrongly (-1,330 ps at the end of engine run e2, where a new session
# on the same database and parasitics read +10.5 ps), so setup is judged again after the final stage.
set hold_margin 3.0
set setup_floor 40.0
set swapped_for_hold 0
set slower {SL L L R}
set block_outputs {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend block_outputs [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
}
# the paths through block outputs are listed by one report on the database as routed, and the cell that drives
# each endpoint goes to RVT, all together. Reading the points of such paths in Tcl stopped OpenSTA (top run t5),
# so their endpoints are read from the report's text. At the top these paths run from an engine output through
# one gate into a register. The engine's views agree with flat timing at its ports within 3 ps (make
# flat-timing), so these paths keep the same margin as every other.
set block_swaps {}
if {[llength $block_outputs]} {
    sta::redirect_string_begin
    report_checks -through $block_outputs -path_delay min -scenes fast -group_path_count 10000 -endpoint_path_count 1 \
        -slack_max $hold_margin -format end
    set report [sta::redirect_string_end]
    foreach line [split $report "\n"] {
        if {![regexp {^(\S+) \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> endpoint slack]} {
            continue
        }
        set driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $endpoint]] -filter "direction == output"]
        if {[llength $driver] != 1 || [get_cells -quiet -of_objects $driver] eq ""} {
            puts "hold swap: $slack ps at $endpoint through a block output, with no single driving gate"
            continue
        }
        set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
        set setup [get_property $driver slack_max]
        if {[[$inst getMaster] isBlock] || ![regexp {^(.*)_ASAP7_75t_(SL|L)$} [[$inst getMaster] getName] -> base]
                || $setup eq "" || $setup < $setup_floor} {
            puts "hold swap: $slack ps at $endpoint through a block output, with nothing to swap"
            continue
        }
        dict set block_swaps [$inst getName] [list $inst ${base}_ASAP7_75t_R $setup $slack]
    }
}
dict for {name swap} $block_swaps {
    lassign $swap inst twin_name setup slack
    puts [format "hold swap: %s from %s to %s through a block output (hold %.1f ps, setup slack there %.1f ps)" $name \
        [[$inst getMaster] getName] $twin_name $slack $setup]
    $inst swapMaster [[ord::get_db] findMaster $twin_name]
    lappend ::eco_swaps [list $name $twin_name]
    incr swapped_for_hold
}

for {set round 0} {$round < 300} {incr round} {
    set path [lindex [find_timing_paths -path_delay min -scenes fast -group_path_count 1 -sort_by_slack] 0]
    if {$path eq "" || [get_property $path slack] >= $hold_margin} {
        break
    }
    set best ""
    set best_slack $setup_floor
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output" || [get_cells -quiet -of_objects $pin] eq ""} {
            continue
        }
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {[[$inst getMaster] isBlock] || ![regexp {^(.*)_ASAP7_75t_(SL|L)$} [[$inst getMaster] getName] -> base vt]} {
            continue
        }
        set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_[dict get $slower $vt]]
        set slack [get_property $pin slack_max]
        if {$twin ne "NULL" && $slack ne "" && $slack > $best_slack} {
            set best [list $inst $twin]
            set best_slack $slack
        }
    }
    if {$best eq ""} {
        puts [format "hold swap: %.1f ps left at %s with nothing to swap" [get_property $path slack] \
            [get_full_name [get_property $path endpoint]]]
        break
    }
    lassign $best inst twin
    puts [format "hold swap: %s from %s to %s, setup slack there %.1f ps" [$inst getName] [[$inst getMaster] getName] \
        [$twin getName] $best_slack]
    $inst swapMaster $twin
    lappend ::eco_swaps [list [$inst getName] [$twin getName]]
    incr swapped_for_hold
}
puts [format "hold swap: %d cells to a slower flavour, setup %.1f ps, hold %.1f ps" $swapped_for_hold \
    [sta::worst_slack -max -scene slow] [sta::worst_slack -min -scene fast]]
