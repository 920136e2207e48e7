# supply via arrays beside cell V1
# some cells draw V1 inside their layout (SDFHx1 and others), and a via1 array of the supply grid on the
# neighbouring rail can end 3 nm from it in x and 27 nm in y, under the 30 nm of V1.S.3. Both shapes are fixed,
# so the router leaves them alone. Each such array gives up its end cut on that side (both ends if need be) and
# keeps the others, which still join the M1 rail to the stack above. Run this after the last placement change.
set block [ord::get_db_block]
set supply_spacing [expr {round(0.030 * [$block getDbUnitsPerMicron])}]
set bin [expr {[$block getDbUnitsPerMicron]}]

# V1 drawn in cells, in 1 um bins
proc cell_cuts {master} {
    set cuts {}
    set shapes [$master getObstructions]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            lappend shapes {*}[$mpin getGeometry]
        }
    }
    foreach shape $shapes {
        set layer [$shape getTechLayer]
        if {$layer ne "NULL" && [$layer getName] eq "V1"} {
            lappend cuts [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return $cuts
}
array unset master_cuts
array unset cell_bins
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![info exists master_cuts($name)]} {
        set master_cuts($name) [cell_cuts $master]
    }
    if {[llength $master_cuts($name)] == 0} {
        continue
    }
    lassign [$inst getOrigin] ox oy
    set orient [$inst getOrient]
    foreach cut $master_cuts($name) {
        lassign $cut x1 y1 x2 y2
        switch $orient {
            R0 {set box [list $x1 $y1 $x2 $y2]}
            MX {set box [list $x1 [expr {-$y2}] $x2 [expr {-$y1}]]}
            MY {set box [list [expr {-$x2}] $y1 [expr {-$x1}] $y2]}
            R180 {set box [list [expr {-$x2}] [expr {-$y2}] [expr {-$x1}] [expr {-$y1}]]}
            default {error "via supply: [$inst getName] has orientation $orient"}
        }
        lassign $box x1 y1 x2 y2
        set box [list [expr {$x1 + $ox}] [expr {$y1 + $oy}] [expr {$x2 + $ox}] [expr {$y2 + $oy}]]
        lappend cell_bins([expr {($x1 + $ox) / $bin}],[expr {($y1 + $oy) / $bin}]) $box
    }
}

# corner to corner only: a cell V1 beside the end cut, off its row and outside the array
proc too_close {cut side} {
    global cell_bins bin supply_spacing
    lassign $cut cx1 cy1 cx2 cy2
    for {set bx [expr {$cx1 / $bin - 1}]} {$bx <= $cx2 / $bin + 1} {incr bx} {
        for {set by [expr {$cy1 / $bin - 1}]} {$by <= $cy2 / $bin + 1} {incr by} {
            if {![info exists cell_bins($bx,$by)]} {
                continue
            }
            foreach box $cell_bins($bx,$by) {
                lassign $box x1 y1 x2 y2
                set dx [expr {$side eq "left" ? $cx1 - $x2 : $x1 - $cx2}]
                set dy [expr {max($y1 - $cy2, $cy1 - $y2)}]
                if {$dx >= 0 && $dy > 0 && $dx * $dx + $dy * $dy < $supply_spacing * $supply_spacing} {
                    return 1
                }
            }
        }
    }
    return 0
}

# arrays to trim
set trimmed 0
set kept 0
set removed 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] || [set via [$sbox getBlockVia]] eq "NULL"} {
                continue
            }
            set params [$via getViaParams]
            set columns [$params getNumCutCols]
            if {[[$params getCutLayer] getName] ne "V1" || [$params getNumCutRows] != 1} {
                continue
            }
            lassign [$sbox getViaXY] x y
            set size [$params getXCutSize]
            set pitch [expr {$size + [$params getXCutSpacing]}]
            set half_width [expr {($columns * $pitch - [$params getXCutSpacing]) / 2}]
            set half_height [expr {[$params getYCutSize] / 2}]
            set left [expr {[too_close [list [expr {$x - $half_width}] [expr {$y - $half_height}] \
                [expr {$x - $half_width + $size}] [expr {$y + $half_height}]] left]}]
            set right [expr {[too_close [list [expr {$x + $half_width - $size}] [expr {$y - $half_height}] \
                [expr {$x + $half_width}] [expr {$y + $half_height}]] right]}]
            if {!$left && !$right} {
                continue
            }
            set drop [expr {$left + $right}]
            if {$columns <= $drop} {
                incr kept
                continue
            }
            # an array cut down to one cut is taken out whole: a via of one cut with no M1 beyond it joins the block's
            # via definitions, and the detailed router then took it up for pin access. In top run t10 the ECO cut a
            # trimmed array to one, and the ECO's reroute used that via 12,766 times, 40 of them breaking
            # V1.M1.EN.1 in signoff's drc at clock gates' narrow M1 pins. The rail keeps its arrays at the other
            # straps.
            if {$columns - $drop < 2} {
                odb::dbSBox_destroy $sbox
                incr removed
                continue
            }
            set name "[$via getName]_[expr {$columns - $drop}]"
            set narrow [$block findVia $name]
            if {$narrow eq "NULL"} {
                set narrow [odb::dbVia_create $block $name]
                $params setNumCutCols [expr {$columns - $drop}]
                $narrow setViaParams $params
            }
            set shift [expr {($left - $right) * $pitch / 2}]
            odb::dbSBox_create $swire $narrow [expr {$x + $shift}] $y [$sbox getWireShapeType]
            odb::dbSBox_destroy $sbox
            incr trimmed
        }
    }
}
puts "via supply: $trimmed supply via1 arrays trimmed, $removed taken out, $kept too narrow to trim"
