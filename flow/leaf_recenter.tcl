# leaf buffers to the middle of their registers, on the routed database
# the tree stage moves each leaf that drives registers alone (flow/leaf_moves.tcl), but a leaf whose net also
# holds the tree's dummy load cells (clkload*) was left where the tree builder put it: in engine run e4,
# clkbuf_3_6_0__26504_ stood 16 um beside the box of its 14 registers, and the supply moves took it 4.7 um
# further onto a strap, so that 13 clock pins saw 75.4 ps of slew at TT against 60 ps (as 31 pins did behind the
# same buffer in e3). Here a leaf whose loads are register clock pins and dummy loads goes to the middle of its
# registers when it stands more than 10 um from it; the dummy loads stay. The cells moved are listed in
# ::leaf_moved for the ECO stage, which legalizes and routes them again.
set block [ord::get_db_block]
set ::leaf_moved {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} {
        continue
    }
    set xs {}
    set ys {}
    set dummies 0
    foreach iterm [$net getITerms] {
        if {$iterm eq $driver || !([$iterm isInputSignal] || [$iterm getSigType] eq "CLOCK")} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match clkload* [$inst getName]]} {
            incr dummies
            continue
        }
        if {[[$iterm getMTerm] getName] ne "CLK" || [[$inst getMaster] isBlock]} {
            set xs {}
            break
        }
        set box [$iterm getBBox]
        lappend xs [$box xCenter]
        lappend ys [$box yCenter]
    }
    if {[llength $xs] == 0} {
        continue
    }
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    set buffer [$driver getInst]
    lassign [$buffer getLocation] bx by
    set away [expr {double(abs($bx - $x) + abs($by - $y)) / [$block getDefUnits]}]
    if {$away > 10} {
        puts [format "leaf recenter: %s moved %.1f um to the middle of its %d registers (%d dummy loads)" \
            [$buffer getName] $away [llength $xs] $dummies]
        $buffer setLocation [expr {54 * round($x / 54.0)}] [expr {270 * round($y / 270.0)}]
        lappend ::leaf_moved [$buffer getName]
    }
}
puts "leaf recenter: [llength $::leaf_moved] leaf buffers moved"
