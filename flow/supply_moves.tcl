# clock cells off the rails' dead ends
# A cell's M1 rails reach the grid only where an M5 strap crosses them, and the straps stop at a macro's halo, so
# the rails beside a macro end in stubs of up to 5.4 um with a strap at one end only, or run under the halo with
# no strap for up to 20 um. Signoff's static drop in the engine was worst at clock buffers there, 10.3 mV against
# the 7 mV budget: the bank clock buffers at the register files' clock pins and tree buffers beside the hash
# banks. Each cell that drives a clock net and sits on such a stretch, more than a micron from its nearest strap,
# moves onto that strap, and legalization then places it on the nearest free sites. The cells moved are listed in
# ::supply_moved for the ECO stage, which routes them again.
set block [ord::get_db_block]
set units [$block getDefUnits]
set ::supply_moved {}

# the M5 straps and the M1 rails of each supply, as boxes
proc supply_boxes {net_name layer_name} {
    set boxes {}
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $boxes
}
set straps [dict create VDD [supply_boxes VDD M5] VSS [supply_boxes VSS M5]]
set rails [dict create VDD [supply_boxes VDD M1] VSS [supply_boxes VSS M1]]
foreach supply {VDD VSS} {
    if {![llength [dict get $straps $supply]] || ![llength [dict get $rails $supply]]} {
        error "supply moves: no M5 straps or M1 rails on $supply"
    }
}

# the strap x positions along the rail of a supply that runs through the cell, and the rail's ends
proc rail_of {supply x y} {
    global rails straps
    foreach rail [dict get $rails $supply] {
        lassign $rail x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && abs(($y0 + $y1) / 2 - $y) <= 200} {
            set crossings {}
            foreach strap [dict get $straps $supply] {
                lassign $strap sx0 sy0 sx1 sy1
                if {$sx0 >= $x0 && $sx1 <= $x1 && $sy0 <= $y0 && $sy1 >= $y1} {
                    lappend crossings [expr {($sx0 + $sx1) / 2}]
                }
            }
            return [list $x0 $x1 [lsort -integer $crossings]]
        }
    }
    return ""
}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getPlacementStatus] ni {PLACED LOCKED}} {
        continue
    }
    set drives_clock 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            set drives_clock 1
        }
    }
    if {!$drives_clock} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set target ""
    foreach supply {VDD VSS} {
        foreach y [list [$box yMin] [$box yMax]] {
            set rail [rail_of $supply $x $y]
            if {$rail eq ""} {
                continue
            }
            lassign $rail x0 x1 crossings
            set left [lmap c $crossings {expr {$c <= $x ? $c : [continue]}}]
            set right [lmap c $crossings {expr {$c > $x ? $c : [continue]}}]
            if {[llength $left] && [llength $right] && [lindex $right 0] - [lindex $left end] <= 6 * $units} {
                continue
            }
            set nearest ""
            foreach c [list [lindex $left end] [lindex $right 0]] {
                if {$c ne "" && ($nearest eq "" || abs($c - $x) < abs($nearest - $x))} {
                    set nearest $c
                }
            }
            if {$nearest ne "" && abs($nearest - $x) > $units} {
                set target $nearest
            }
        }
    }
    if {$target eq ""} {
        continue
    }
    lassign [$inst getLocation] old_x old_y
    set new_x [expr {54 * round(($target - [$master getWidth] / 2.0) / 54.0)}]
    puts [format "supply move: %s (%s) %.2f um onto the strap at x %.2f um" [$inst getName] [$master getName] \
        [expr {double(abs($new_x - $old_x)) / $units}] [expr {double($target) / $units}]]
    $inst setPlacementStatus PLACED
    $inst setLocation $new_x $old_y
    lappend ::supply_moved [$inst getName]
}
puts "supply moves: [llength $::supply_moved] clock cells"
