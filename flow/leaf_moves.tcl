# leaf buffers beside their registers
# the tree builder places a leaf buffer at its branch point, which lay up to 40 um from the registers that it
# drives: a collector leaf's 14 clock pins in the top's spine had 74 ps of slew at TT after routing, and an engine
# leaf 26 um from the far end of its 15 registers 78 ps. Each leaf that drives registers alone, beside the tree's
# dummy load cells (clkload*), which stay where they are, goes to the middle of its registers, and legalization
# places it nearby. A leaf with a dummy load was passed over until engine run e4.
set moved 0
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
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] || [$iterm getSigType] eq "CLOCK"} {
            if {$iterm eq $driver || [string match clkload* [[$iterm getInst] getName]]} {
                continue
            }
            if {[[$iterm getMTerm] getName] ne "CLK" || [[[$iterm getInst] getMaster] isBlock]} {
                set xs {}
                break
            }
            set box [$iterm getBBox]
            lappend xs [$box xCenter]
            lappend ys [$box yCenter]
        }
    }
    if {[llength $xs] == 0} {
        continue
    }
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    set buffer [$driver getInst]
    lassign [$buffer getLocation] bx by
    if {abs($bx - $x) + abs($by - $y) > 10 * [$block getDefUnits]} {
        puts [format "leaf %s moved %.1f um to the middle of its %d registers" [$buffer getName] \
            [expr {double(abs($bx - $x) + abs($by - $y)) / [$block getDefUnits]}] [llength $xs]]
        $buffer setLocation [expr {54 * round($x / 54.0)}] [expr {270 * round($y / 270.0)}]
        incr moved
    }
}
puts "leaf buffers moved to their registers: $moved"
