# track and pin geometry read from the loaded technology and the block's track grids

# the coordinate of the layer's track nearest to a point, in um, across the layer's preferred direction
proc nearest_track {layer_name position} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
    if {[[[ord::get_db_tech] findLayer $layer_name] getDirection] eq "HORIZONTAL"} {
        lassign [$grid getGridPatternY 0] origin count step
    } else {
        lassign [$grid getGridPatternX 0] origin count step
    }
    set index [expr {round(($position * $dbu - $origin) / double($step))}]
    set index [expr {max(0, min($count - 1, $index))}]
    return [expr {($origin + $index * $step) / double($dbu)}]
}

# inner end of a horizontal pin that runs to the east edge at edge_x. A via dropped on the pin's track from any
# vertical track of the layer below or above must either overlap the pin or end at least end_spacing short of it,
# since the router does not keep end-of-line spacing to a block pin and the M6 end-to-end rule then fails.
proc pin_inner_end {layer_name edge_x min_length end_spacing} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set dbu [$block getDefUnits]
    set layer [$tech findLayer $layer_name]
    set level [$layer getRoutingLevel]
    set reaches {}
    foreach neighbour [list [expr {$level - 1}] [expr {$level + 1}]] {
        set other [$tech findRoutingLayer $neighbour]
        set grid [$block findTrackGrid $other]
        lassign [$grid getGridPatternX 0] origin count step
        # the default via between the two layers gives the pad's reach along the pin
        set reach ""
        foreach via [$tech getVias] {
            set layers {}
            foreach box [$via getBoxes] {
                lappend layers [[$box getTechLayer] getName]
                if {[[$box getTechLayer] getName] eq $layer_name} {
                    set half [expr {max(-[$box xMin], [$box xMax])}]
                }
            }
            if {$layer_name in $layers && [$other getName] in $layers && [$via isDefault]} {
                set reach $half
            }
        }
        if {$reach eq ""} {
            error "no default via between $layer_name and [$other getName]"
        }
        lappend reaches [list $origin $step $reach]
    }
    set spacing [expr {round($end_spacing * $dbu)}]
    # the pin is placed by its centre, so its length must be even in database units, or its outer end lands
    # one unit beyond the die
    set edge [expr {round($edge_x * $dbu)}]
    set end [expr {round(($edge_x - $min_length) * $dbu)}]
    for {set tries 0} {$tries < 1000} {incr tries} {
        set clear 1
        foreach entry $reaches {
            lassign $entry origin step reach
            # the last track whose pad ends short of the pin, and the gap it leaves
            set track [expr {$origin + $step * int(floor(($end - $reach - 1 - $origin) / double($step)))}]
            if {$end - ($track + $reach) < $spacing} {
                set clear 0
            }
        }
        if {$clear && ($edge - $end) % 2 == 0} {
            return [expr {$end / double($dbu)}]
        }
        incr end -1
    }
    error "no inner end for $layer_name pins within 1 um of [expr {$edge_x - $min_length}]"
}
