set failed 0
set passed 0
proc verdict {name ok detail} {
    if {$ok} {
        incr ::passed
        puts "PASS $name: $detail"
    } else {
        incr ::failed
        puts "FAIL $name: $detail"
    }
}
proc finish {} {
    puts "floorplan: $::passed passed, $::failed failed"
    exit [expr {$::failed > 0}]
}

# targets
set utilization_target 52.0
set utilization_tolerance 4.0
set halo_range {1.0 5.0}
set top_layer M6
set pin_layers {M4 M6}
set chain_limit 500

# inputs
set database [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : ""}]
set settings flow/cce_engine_settings.tcl
foreach file [list $database $settings] {
    if {$file eq "" || ![file readable $file]} {
        verdict input 0 "cannot read '$file'"
        finish
    }
}
source $settings
read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]
proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}
if {[llength $macros] == 0 || [llength $cells] == 0} {
    verdict input 0 "[llength $macros] macros and [llength $cells] cells in $database"
    finish
}

# utilization
set area 0.0
foreach inst [concat $macros $cells] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set placed [expr {100.0 * $area / $core_area}]
verdict utilization [expr {abs($placed - $utilization_target) <= $utilization_tolerance}] \
    [format "%.1f%% placed against %.0f%% +- %.0f" $placed $utilization_target $utilization_tolerance]

# outline
# the core size is fixed in the settings since RTL freeze, with a 1.08 um margin on every side
lassign $core_size core_width core_height
set width [microns [$die dx]]
set height [microns [$die dy]]
verdict outline [expr {abs($width - $core_width - 2.16) < 0.001 && abs($height - $core_height - 2.16) < 0.001}] \
    [format "die %.3f x %.3f um, settings give a core of %.3f x %.3f um" $width $height $core_width $core_height]

# keep-outs
lassign $macro_halo halo_x halo_y
set problems {}
foreach value [list $halo_x $halo_y] {
    if {$value < [lindex $halo_range 0] || $value > [lindex $halo_range 1]} {
        lappend problems "halo setting $value um outside $halo_range"
    }
}
set zones {}
foreach macro $macros {
    set box [$macro getBBox]
    lappend zones [list [expr {[$box xMin] - round($halo_x * $dbu)}] [expr {[$box yMin] - round($halo_y * $dbu)}] \
        [expr {[$box xMax] + round($halo_x * $dbu)}] [expr {[$box yMax] + round($halo_y * $dbu)}] [$macro getName]]
}
set intruders 0
foreach cell $cells {
    if {![$cell isPlaced]} {
        continue
    }
    set box [$cell getBBox]
    foreach zone $zones {
        lassign $zone x0 y0 x1 y1 name
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            incr intruders
            if {$intruders <= 3} {
                lappend problems "[$cell getName] inside the halo of $name"
            }
        }
    }
}
verdict keepouts [expr {[llength $problems] == 0}] \
    [expr {[llength $problems] ? [join $problems "; "] : "no cell within $halo_x x $halo_y um of [llength $macros] macros"}]

# pins
# every signal pin lies on the east edge, on a pin layer, with ingress pins lowest, egress pins highest and
# test and control between.
proc group_of {name} {
    if {[string match in_* $name] || [string match ctl_start_* $name]} {
        return 0
    }
    if {[string match out_* $name]} {
        return 2
    }
    return 1
}
set problems {}
if {$pin_layers ne {M4 M6}} {
    lappend problems "pin layer setting $pin_layers"
}
set pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0 || [[lindex $bpins 0] getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        lappend problems "[$bterm getName] unplaced"
        continue
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    if {[$box xMax] != [$die xMax]} {
        lappend problems "[$bterm getName] off the east edge"
    }
    if {$layer ni $pin_layers} {
        lappend problems "[$bterm getName] on $layer"
    }
    lappend pins [list [expr {([$box yMin] + [$box yMax]) / 2}] [$bterm getName]]
}
set group 0
foreach pin [lsort -integer -index 0 $pins] {
    lassign $pin y name
    if {[group_of $name] < $group} {
        lappend problems "$name at [microns $y] um is out of order"
    }
    set group [expr {max($group, [group_of $name])}]
}
verdict pins [expr {[llength $problems] == 0}] \
    [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] : "[llength $pins] pins on the east edge in order"}]

# macros
# history banks stand at the west edge mirrored to face east, and the hash banks and the output FIFO face west.
set problems {}
foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    set orient [$macro getOrient]
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend problems "$name is [$macro getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend problems "$name outside the core"
    }
    if {[string match *hist* $name]} {
        set wanted MY
        if {[$box xMin] != [$core xMin]} {
            lappend problems "$name away from the west edge"
        }
    } else {
        set wanted R0
    }
    if {$orient ne $wanted} {
        lappend problems "$name is $orient, not $wanted"
    }
    foreach other $macros {
        if {$other ne $macro && [string compare [$other getName] $name] > 0} {
            set second [$other getBBox]
            if {[$box xMin] < [$second xMax] && [$box xMax] > [$second xMin] && [$box yMin] < [$second yMax] && [$box yMax] > [$second yMin]} {
                lappend problems "$name overlaps [$other getName]"
            }
        }
    }
}
verdict macros [expr {[llength $problems] == 0}] \
    [expr {[llength $problems] ? [join $problems "; "] : "[llength $macros] macros fixed inside the core, oriented and apart"}]

# routing layers
set problems {}
set limit [[$tech findLayer $top_layer] getRoutingLevel]
foreach {kind range} [list signal $signal_layers clock $clock_layers] {
    set highest [lindex [split $range -] end]
    if {[$tech findLayer $highest] eq "NULL" || [[$tech findLayer $highest] getRoutingLevel] > $limit} {
        lappend problems "$kind routing setting $range"
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $limit} {
                lappend problems "pin [$bterm getName] on [[$box getTechLayer] getName]"
            }
        }
    }
}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit} {
                lappend problems "supply wire of [$net getName] on [$layer getName]"
                break
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        # decoder codes 0 to 5 and 8 carry a layer, and 12 ends the wire
        $decoder begin $wire
        for {set code [$decoder next]} {$code != 12} {set code [$decoder next]} {
            if {$code in {0 1 2 3 4 5 8} && [[$decoder getLayer] getRoutingLevel] > $limit} {
                lappend problems "wire of [$net getName] on [[$decoder getLayer] getName]"
                break
            }
        }
    }
}
verdict layers [expr {[llength $problems] == 0}] \
    [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] : "signals $signal_layers, clocks $clock_layers, nothing above $top_layer"}]

# scan chains
# each chain is followed from its scan input through buffers and inverters to its scan output.
proc next_register {net} {
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                return [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                return [list register $inst]
            }
            if {[regexp {^(BUF|INV|HB)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    return {}
}
set problems {}
if {$max_chain_length > $chain_limit} {
    lappend problems "chain length setting $max_chain_length"
}
set stitched 0
set longest 0
set chains 0
foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]]} {
        continue
    }
    incr chains
    set length 0
    set step [next_register [$bterm getNet]]
    while {[lindex $step 0] eq "register" && $length <= 2 * $chain_limit} {
        incr length
        set step [next_register [[[lindex $step 1] findITerm QN] getNet]]
    }
    if {[lindex $step 0] ne "port"} {
        lappend problems "[$bterm getName] reaches no scan output after $length registers"
    } elseif {[lindex $step 1] ne [string map {scan_in scan_out} [$bterm getName]]} {
        lappend problems "[$bterm getName] ends at [lindex $step 1]"
    }
    if {$length > $chain_limit} {
        lappend problems "[$bterm getName] holds $length registers"
    }
    incr stitched $length
    set longest [expr {max($longest, $length)}]
}
set scan_flops 0
foreach cell $cells {
    if {[string match SDFH* [[$cell getMaster] getName]]} {
        incr scan_flops
    }
}
if {$stitched != $scan_flops} {
    lappend problems "$stitched of $scan_flops scan registers on chains"
}
verdict chains [expr {[llength $problems] == 0 && $chains > 0}] \
    [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] : "$chains chains, $stitched registers, the longest $longest"}]

finish
