# every signal port meets a buffer of its own: an input's only load and an output's only driver. Scan outputs
# whose nets also fed logic inside made the equivalence check fail at that logic.
set block [ord::get_db_block]
proc is_buffer {inst} {
    return [string match BUF* [[$inst getMaster] getName]]
}
set port_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set buffered 0
set ::port_moved {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$net isSpecial] || [$bterm getName] in {core_clk mgmt_clk}} {
        continue
    }
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set driver [$net getFirstOutput]
    if {[$bterm getIoType] eq "INPUT"} {
        if {[llength $loads] == 0 || ([llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]])} {
            continue
        }
    } elseif {$driver ne "NULL" && [is_buffer [$driver getInst]] && [llength $loads] == 0} {
        # a buffer alone already drives the port. It is sized up to the port buffer where weaker and moved to the
        # pin: ctl_idle left placement behind a BUFx2 41 um from its pin, and through the engine's views the top
        # read its load up to 8.7 ps apart from flat timing, sized up alone still 6.1 ps, where every output
        # behind a buffer at its pin agreed within 1.6 ps (engine run e4, top run t8).
        set inst [$driver getInst]
        if {[regexp {^BUFx(\d+)} [[$inst getMaster] getName] -> drive] && $drive < 4} {
            $inst swapMaster $port_master
            puts "port buffers: [$inst getName] at [$bterm getName] sized up to [$port_master getName]"
            incr buffered
        }
        set pin [$bterm getBBox]
        lassign [$inst getLocation] x y
        if {abs($x - [$pin xCenter]) + abs($y - [$pin yCenter]) > 2 * [$block getDefUnits]} {
            $inst setLocation [$pin xCenter] [$pin yCenter]
            lappend ::port_moved [$inst getName]
            puts "port buffers: [$inst getName] moved to [$bterm getName]"
            incr buffered
        }
        continue
    }
    # hold repair after the tree can put a delay cell between a port and its first buffer, whose name is then taken
    set name [string map {[ _ ] _} [$bterm getName]]
    set suffix ""
    set count 0
    while {[$block findInst port_buffer_$name$suffix] ne "NULL" || [$block findNet port_net_$name$suffix] ne "NULL"} {
        set suffix _[incr count]
    }
    set buffer [odb::dbInst_create $block $port_master port_buffer_$name$suffix]
    set inner [odb::dbNet_create $block port_net_$name$suffix]
    set pin [$bterm getBBox]
    $buffer setLocation [$pin xCenter] [$pin yCenter]
    $buffer setPlacementStatus PLACED
    if {[$bterm getIoType] eq "INPUT"} {
        foreach iterm $loads {
            $iterm connect $inner
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
    } else {
        $bterm disconnect
        if {[$net getName] eq [$bterm getName]} {
            $net rename port_source_$name
        }
        $bterm connect $inner
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
    }
    incr buffered
}
puts "port buffers: $buffered"
