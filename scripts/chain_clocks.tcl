# clock arrival along each scan chain
# Walks every chain of a database (CHAIN_DB) from its scan input, through buffers, register by register, and
# prints for each chain its registers, the leaves it passes through, the spread of clock arrival at FF along it on
# the placement estimate, and the steps where the next register is clocked later, with the largest. Reads the
# database at the fast corner alone, with the flow's constraints and the clock tree built.
foreach name {CHAIN_DB DESIGN BUILD} {
    if {![info exists ::env($name)]} {
        puts "FAIL chain clocks: $name is not set"
        exit 1
    }
}
set ::clock_tree_built 1
set ::env(CORNER) fast
set input $::env(CHAIN_DB)
source flow/setup.tcl
estimate_parasitics -placement
read_sdc flow/$design.sdc
set block [ord::get_db_block]

proc next_in_chain {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            return $inst
        }
        if {[string match BUF* $master] || [string match HB* $master]} {
            set found [next_in_chain [[$inst getFirstOutput] getNet]]
            if {$found ne ""} {
                return $found
            }
        }
    }
    return ""
}

set chains 0
foreach bterm [lsort -dictionary [lmap b [$block getBTerms] {$b getName}]] {
    if {![string match "scan_in\\\[*" $bterm]} {
        continue
    }
    set members {}
    set inst [next_in_chain [[$block findBTerm $bterm] getNet]]
    while {$inst ne "" && [llength $members] < 100000} {
        lappend members $inst
        set inst [next_in_chain [[$inst findITerm QN] getNet]]
    }
    if {![llength $members]} {
        continue
    }
    incr chains
    set arrivals {}
    set leaves {}
    foreach inst $members {
        set pin [get_pins -quiet "[$inst getName]/CLK"]
        if {$pin eq ""} {
            puts "FAIL chain clocks: no clock pin for [$inst getName]"
            exit 1
        }
        lappend arrivals [get_property $pin arrival_min_rise]
        lappend leaves [[[$inst findITerm CLK] getNet] getName]
    }
    set changes 0
    set later 0
    set later_20 0
    set largest 0.0
    set length 0.0
    for {set i 1} {$i < [llength $members]} {incr i} {
        set a [[lindex $members $i-1] getBBox]
        set b [[lindex $members $i] getBBox]
        set length [expr {$length + double(abs([$a xMin] - [$b xMin]) + abs([$a yMin] - [$b yMin])) / [$block getDefUnits]}]
        if {[lindex $leaves $i] ne [lindex $leaves $i-1]} {
            incr changes
        }
        set step [expr {[lindex $arrivals $i] - [lindex $arrivals $i-1]}]
        if {$step > 0.5} {
            incr later
        }
        if {$step > 20} {
            incr later_20
        }
        set largest [expr {max($largest, $step)}]
    }
    set sorted [lsort -real $arrivals]
    puts [format "chain %s: %d registers, %d leaves, %d leaf changes, arrival %.1f to %.1f ps (spread %.1f), %d steps later by over 0.5 ps, %d by over 20 ps, largest %.1f ps, %.0f um from register to register" \
        $bterm [llength $members] [llength [lsort -unique $leaves]] $changes [lindex $sorted 0] [lindex $sorted end] \
        [expr {[lindex $sorted end] - [lindex $sorted 0]}] $later $later_20 $largest $length]
}
if {$chains == 0} {
    puts "FAIL chain clocks: no chain found from the scan inputs"
    exit 1
}
puts "chain clocks: $chains chains"
