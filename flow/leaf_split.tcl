# wide leaves split in two
# the tree builder gives a clock gate's subtree an H-tree whose last level drives the registers of a region: in
# engine run e4 the leaves of the gate _26504_ held 6 to 14 registers over boxes of up to 28 x 37 um (63 um of
# half perimeter), and their far clock pins saw 69 to 75 ps of slew at TT against 60 ps, wherever the buffer
# stood. A leaf whose registers span more than 30 um of half perimeter is split along the longer side of their
# box: the far half goes to a copy of the leaf buffer, fed from the same net, so that both stay at one level of
# the tree. Each part is split again until none is wider. The tree's dummy loads stay on the first part, and the
# leaf moves that follow place each buffer at the middle of its registers.
set block [ord::get_db_block]
set split_span 30.0
set split_count 0
proc leaf_registers {net} {
    set registers {}
    set driver [$net getFirstOutput]
    foreach iterm [$net getITerms] {
        if {$iterm eq $driver || !([$iterm isInputSignal] || [$iterm getSigType] eq "CLOCK")} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match clkload* [$inst getName]]} {
            continue
        }
        if {[[$iterm getMTerm] getName] ne "CLK" || [[$inst getMaster] isBlock] || [string match clkbuf* [$inst getName]]} {
            return {}
        }
        set box [$iterm getBBox]
        lappend registers [list $iterm [$box xCenter] [$box yCenter]]
    }
    return $registers
}
set queue {}
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {[$net getSigType] eq "CLOCK" && $driver ne "NULL" && [string match clkbuf* [[$driver getInst] getName]]} {
        lappend queue $net
    }
}
set units [$block getDefUnits]
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set registers [leaf_registers $net]
    if {[llength $registers] < 2} {
        continue
    }
    set xs [lmap register $registers {lindex $register 1}]
    set ys [lmap register $registers {lindex $register 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {($width + $height) / double($units) <= $split_span} {
        continue
    }
    set registers [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $registers]
    set far [lrange $registers [expr {[llength $registers] / 2}] end]
    set leaf [[$net getFirstOutput] getInst]
    set buffer [odb::dbInst_create $block [$leaf getMaster] clkbuf_split_$split_count]
    set part [odb::dbNet_create $block clknet_split_$split_count]
    $part setSigType CLOCK
    [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
    [$buffer findITerm Y] connect $part
    foreach register $far {
        set iterm [lindex $register 0]
        $iterm disconnect
        $iterm connect $part
    }
    set x [expr {[tcl::mathop::+ {*}[lmap register $far {lindex $register 1}]] / [llength $far]}]
    set y [expr {[tcl::mathop::+ {*}[lmap register $far {lindex $register 2}]] / [llength $far]}]
    $buffer setLocation [expr {54 * round($x / 54.0)}] [expr {270 * round($y / 270.0)}]
    $buffer setPlacementStatus PLACED
    puts [format "leaf split: %s, %d registers over %.1f um, %d of them to %s" [$leaf getName] [llength $registers] \
        [expr {($width + $height) / double($units)}] [llength $far] [$buffer getName]]
    incr split_count
    lappend queue $net $part
}
puts "leaf split: $split_count buffers added"
