set block [ord::get_db_block]
set dbu [$block getDefUnits]

# chains as stitched at placement
# a chain is followed from its scan input through any buffers that repair put on it.
proc scan_flop {inst} {
    return [string match SDFH* [[$inst getMaster] getName]]
}
proc chain_buffer {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match BUF* $master] || [string match HB* $master]}]
}
proc next_in_chain {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
            return $inst
        }
        if {[chain_buffer $inst]} {
            set found [next_in_chain [[$inst getFirstOutput] getNet]]
            if {$found ne ""} {
                return $found
            }
        }
    }
    return ""
}
set chains {}
foreach bterm [$block getBTerms] {
    if {![string match "scan_in\\\[*" [$bterm getName]]} {
        continue
    }
    set members {}
    set inst [next_in_chain [$bterm getNet]]
    while {$inst ne ""} {
        lappend members $inst
        set inst [next_in_chain [[$inst findITerm QN] getNet]]
    }
    if {[llength $members]} {
        dict set chains [$bterm getName] $members
    }
}
set ports [lsort -dictionary [dict keys $chains]]
if {[llength $ports] == 0} {
    error "no scan chain found from the scan inputs"
}

# chains by clock
# each chain keeps its clock. The core clock's chains are walked again in the order of the tree's leaves, so that
# neighbours in a chain share a leaf and the shift path needs no hold buffer.
set clock_of {}
foreach clock [all_clocks] {
    foreach register [all_registers -clock $clock -cells] {
        dict set clock_of [[sta::sta_to_db_inst $register] getName] [get_name $clock]
    }
}
set core_ports {}
set core {}
foreach port $ports {
    set clocks [lsort -unique [lmap inst [dict get $chains $port] {dict get $clock_of [$inst getName]}]]
    if {[llength $clocks] != 1} {
        error "$port mixes clocks: $clocks"
    }
    if {$clocks eq "core_clk"} {
        lappend core_ports $port
        lappend core {*}[dict get $chains $port]
    }
}

# leaf order
# a leaf's registers share one clock arrival, so a shift path between two of them needs no hold buffer, and one
# that passes to a leaf clocked earlier needs none either. The leaves are taken by squares of 20 um, walked from west
# to east in columns, alternately up and down, and within a square from the latest clock arrival at FF to the
# earliest, so that only the step from one square to the next can meet a later clock. Each leaf's registers are
# walked in strips of 2 um. Top run t10 walked its chains by location alone, and 3,326 of its 3,330 shift paths
# under the tree's hold margin passed between leaves against a median skew of 36.9 ps. Sorting whole chains by
# arrival instead cost 45 mm of wire and overflowed the top's global route (runs/hold_recovery.rst).
proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc serpentine {entries strip} {
    set walk {}
    foreach entry $entries {
        lassign $entry x y item
        set column [expr {int($x / $strip)}]
        lappend walk [list $column [expr {$column % 2 ? -$y : $y}] $item]
    }
    set walk [lsort -integer -index 1 $walk]
    set walk [lsort -integer -index 0 $walk]
    return [lmap entry $walk {lindex $entry 2}]
}
set leaves {}
foreach inst $core {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
}

# each leaf's clock arrival at FF on the placement estimate, the mean over its registers
# the constraints set a variable named core of their own, so the registers are kept under another name
set core_registers $core
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc flow/$design.sdc
set leaf_arrival {}
dict for {name members} $leaves {
    if {[[$block findNet $name] getFirstOutput] eq "NULL"} {
        error "clock net $name has no driver"
    }
    set sum 0.0
    foreach inst $members {
        set pin [get_pins -quiet "[$inst getName]/CLK"]
        if {$pin eq ""} {
            error "scan restitch: no clock pin found for [$inst getName]"
        }
        set sum [expr {$sum + [get_property $pin arrival_min_rise]}]
    }
    dict set leaf_arrival $name [expr {$sum / [llength $members]}]
}

# regions
# a level whose settings ask for bands first cuts its registers into bands of equal count by height, one a chain,
# and walks each band alone, so that no link has to cross a block that fills the rows between two bands' registers.
# Otherwise the whole walk is cut into chains of equal length.
set count [llength $core_ports]
set regions {}
if {[info exists scan_bands] && $scan_bands} {
    set keyed [lsort -integer -index 1 [lmap inst $core_registers {list {*}[centre [$inst getBBox]] $inst}]]
    for {set chain 0} {$chain < $count} {incr chain} {
        set band [lrange $keyed [expr {$chain * [llength $keyed] / $count}] [expr {($chain + 1) * [llength $keyed] / $count - 1}]]
        lappend regions [lmap entry $band {lindex $entry 2}]
    }
} else {
    lappend regions $core_registers
}

# the walk of each region
set square [expr {20 * $dbu}]
set later 0
set walks {}
foreach region $regions {
    set groups {}
    foreach inst $region {
        dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set leaf_entries {}
    dict for {name members} $groups {
        if {[llength $regions] == 1} {
            lassign [centre [[[[$block findNet $name] getFirstOutput] getInst] getBBox]] x y
        } else {
            set centres [lmap inst $members {centre [$inst getBBox]}]
            set x [expr {[tcl::mathop::+ {*}[lmap c $centres {lindex $c 0}]] / [llength $centres]}]
            set y [expr {[tcl::mathop::+ {*}[lmap c $centres {lindex $c 1}]] / [llength $centres]}]
        }
        set column [expr {int($x / $square)}]
        set row [expr {int($y / $square)}]
        lappend leaf_entries [list $column [expr {$column % 2 ? -$row : $row}] [dict get $leaf_arrival $name] $name]
    }
    # lsort is stable, so each sort keeps the order of the one before within its ties
    set leaf_entries [lsort -real -decreasing -index 2 $leaf_entries]
    set leaf_entries [lsort -integer -index 1 $leaf_entries]
    set leaf_entries [lsort -integer -index 0 $leaf_entries]
    set walk {}
    set previous ""
    foreach entry $leaf_entries {
        lassign $entry column row arrival name
        if {$previous ne "" && $arrival > $previous} {
            incr later
        }
        set previous $arrival
        set entries [lmap inst [dict get $groups $name] {list {*}[centre [$inst getBBox]] $inst}]
        lappend walk {*}[serpentine $entries [expr {2 * $dbu}]]
    }
    lappend walks $walk
}
puts "scan restitch: [dict size $leaves] leaves in [llength $regions] regions, $later steps to a leaf clocked later"
if {[llength $walks] == 1} {
    set order [lindex $walks 0]
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * [llength $order] / $count}]
        set last [expr {($chain + 1) * [llength $order] / $count - 1}]
        dict set chains [lindex $core_ports $chain] [lrange $order $first $last]
    }
} else {
    for {set chain 0} {$chain < $count} {incr chain} {
        dict set chains [lindex $core_ports $chain] [lindex $walks $chain]
    }
}

# unstitching
# the old links go, with the repair buffers that served only them.
foreach port $ports {
    foreach inst [dict get $chains $port] {
        [$inst findITerm SI] disconnect
    }
    set bterm [$block findBTerm [string map {scan_in scan_out} $port]]
    set net [$bterm getNet]
    $bterm disconnect
    if {$net ne "NULL" && [$net getName] eq [$bterm getName]} {
        $net rename [string map {[ _ ] {}} [$bterm getName]]_old_end
    }
}
set removed 1
set buffers 0
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![chain_buffer $inst] || [[$inst getMaster] getType] ne "CORE"} {
            continue
        }
        set input [[$inst findITerm A] getNet]
        if {$input ne "NULL" && [$input getSigType] eq "CLOCK"} {
            continue
        }
        set net [[$inst getFirstOutput] getNet]
        if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
            set removed 1
            incr buffers
        }
    }
}
foreach net [$block getNets] {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 && ![$net isSpecial]} {
        odb::dbNet_destroy $net
    }
}

# stitching
# a chain must not end on the first stage of a synchronizer, so such a last register trades places with the one
# before it.
proc crosses {inst} {
    set driver [[[$inst findITerm D] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![scan_flop [$driver getInst]]} {
        return 0
    }
    return [expr {[[[[$driver getInst] findITerm CLK] getNet] getName] ne [[[$inst findITerm CLK] getNet] getName]}]
}
set map [open $build/scan_map.txt w]
puts $map "# chain position instance scan_in scan_out"
set longest 0
foreach port $ports {
    set members [dict get $chains $port]
    if {[crosses [lindex $members end]]} {
        set members [concat [lrange $members 0 end-2] [lindex $members end] [lindex $members end-1]]
    }
    set output [string map {scan_in scan_out} $port]
    set previous [[$block findBTerm $port] getNet]
    set position 0
    foreach inst $members {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        puts $map "[string map {scan_in\[ {} \] {}} $port] $position [$inst getName] $port $output"
        incr position
    }
    set bterm [$block findBTerm $output]
    set old [$bterm getNet]
    $bterm connect $previous
    if {$old ne "NULL" && [llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
        odb::dbNet_destroy $old
    }
    set longest [expr {max($longest, [llength $members])}]
}
close $map
puts "scan restitched: [llength $ports] chains, [llength [dict keys $leaves]] leaves, the longest chain\
    $longest registers, $buffers buffers removed"
