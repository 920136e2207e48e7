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
