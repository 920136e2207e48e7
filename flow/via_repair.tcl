# V1 spacing repair
# $via_markers names either the sign-off list (RULE x1 y1 x2 y2 in um, for the rules in $via_marker_rules) or a
# report of detailed_route or check_drc, of which cut spacing on V1 is read. Signal routing starts on M2, so
# every signal V1 at a marker is a pin access via, and its net is routed again.
if {![info exists via_marker_rules]} {
    set via_marker_rules {V1.S.3}
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# markers
# the router writes an empty report when it leaves no marker. A file with lines but neither sign-off lines nor
# router markers is taken as the wrong file.
set markers {}
set recognized 0
set lines 0
set file [open $via_markers]
set type ""
while {[gets $file line] >= 0} {
    if {[string trim $line] ne ""} {
        incr lines
    }
    if {[regexp {^\s*violation type:\s*(.*\S)} $line -> type]} {
        incr recognized
    } elseif {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $line -> x1 y1 x2 y2 layer]} {
        if {$layer eq "V1" && $type eq "Cut Spacing"} {
            lappend markers [list $x1 $y1 $x2 $y2]
        }
    } elseif {[regexp {^(\S+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)$} [string trim $line] -> rule x1 y1 x2 y2]} {
        incr recognized
        if {$rule in $via_marker_rules} {
            lappend markers [list $x1 $y1 $x2 $y2]
        }
    }
}
close $file
if {$lines > 0 && $recognized == 0} {
    error "no markers of either kind in $via_markers"
}

# marker boxes in dbu, widened to touch the cuts on either side, in 2 um bins
set reach [expr {round(0.01 * $dbu)}]
set bin [expr {2 * $dbu}]
array unset bins
set boxes {}
set index 0
foreach marker $markers {
    lassign [lmap value $marker {expr {round($value * $dbu)}}] x1 y1 x2 y2
    set box [list [expr {$x1 - $reach}] [expr {$y1 - $reach}] [expr {$x2 + $reach}] [expr {$y2 + $reach}]]
    lappend boxes $box
    for {set bx [expr {([lindex $box 0] - $reach) / $bin}]} {$bx <= ([lindex $box 2] + $reach) / $bin} {incr bx} {
        for {set by [expr {([lindex $box 1] - $reach) / $bin}]} {$by <= ([lindex $box 3] + $reach) / $bin} {incr by} {
            lappend bins($bx,$by) $index
        }
    }
    incr index
}

# V1 cuts of signal wires at the markers
proc via_cut {via} {
    foreach shape [$via getBoxes] {
        set layer [$shape getTechLayer]
        if {$layer ne "NULL" && [$layer getName] eq "V1"} {
            return [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return {}
}
set cut_boxes {}
foreach via [[ord::get_db_tech] getVias] {
    dict set cut_boxes tech/[$via getName] [via_cut $via]
}
foreach via [$block getVias] {
    dict set cut_boxes block/[$via getName] [via_cut $via]
}
set ripped {}
set hit {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
        continue
    }
    $decoder begin [$net getWire]
    set point {0 0}
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
            set point [lrange [$decoder getPoint] 0 1]
        } elseif {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
            if {$op == $odb::dbWireDecoder_TECH_VIA} {
                set cut [dict get $cut_boxes tech/[[$decoder getTechVia] getName]]
            } else {
                set cut [dict get $cut_boxes block/[[$decoder getVia] getName]]
            }
            if {$cut eq ""} {
                continue
            }
            lassign $point x y
            lassign $cut cx1 cy1 cx2 cy2
            set cx1 [expr {$x + $cx1}]
            set cy1 [expr {$y + $cy1}]
            set cx2 [expr {$x + $cx2}]
            set cy2 [expr {$y + $cy2}]
            set key "[expr {(($cx1 + $cx2) / 2) / $bin}],[expr {(($cy1 + $cy2) / 2) / $bin}]"
            if {![info exists bins($key)]} {
                continue
            }
            foreach index $bins($key) {
                lassign [lindex $boxes $index] mx1 my1 mx2 my2
                if {$cx1 <= $mx2 && $cx2 >= $mx1 && $cy1 <= $my2 && $cy2 >= $my1} {
                    dict set ripped [$net getName] $net
                    dict set hit $index 1
                }
            }
        }
    }
}
set missed [expr {[llength $markers] - [dict size $hit]}]
puts "via repair: [llength $markers] markers, [dict size $ripped] nets to route again, $missed markers with no signal cut"

# markers with no signal cut lie between a supply via1 array and a V1 drawn in a cell
source [file dirname [info script]]/via_supply.tcl

# rip-up and reroute
# the ripped nets keep their global route guides, and the router takes the untouched nets as routed, so only
# the ripped nets are routed in the first passes.
foreach net [dict values $ripped] {
    if {[llength [$net getGuides]] == 0} {
        error "net [$net getName] has no global route guides"
    }
    odb::dbWire_destroy [$net getWire]
}
if {[dict size $ripped] > 0} {
    if {![info exists via_repair_report]} {
        set via_repair_report [file rootname $via_markers]_repair_drc.rpt
    }
    detailed_route -output_drc $via_repair_report -drc_report_iter_step 5 -verbose 1
}
