# every signal port meets a buffer of its own: an input's only load and an output's only driver. Scan outputs
# whose nets also fed logic inside made the equivalence check fail at that logic.
set block [ord::get_db_block]
proc is_buffer {inst} {
    return [string match BUF* [[$inst getMaster] getName]]
}
set port_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set buffered 0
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
        # a buffer alone already drives the port. One weaker than the port buffer is sized up to it: ctl_idle left
        # placement behind a BUFx2 that drove 16 fF of the top's wire, and flat timing read its load 8.7 ps later
        # than the engine's fast view did, where every output behind a BUFx4 agreed within 1 ps.
        set inst [$driver getInst]
        if {[regexp {^BUFx(\d+)} [[$inst getMaster] getName] -> drive] && $drive < 4} {
            $inst swapMaster $port_master
            puts "port buffers: [$inst getName] at [$bterm getName] sized up to [$port_master getName]"
            incr buffered
        }
        continue
    }
    set name [string map {[ _ ] _} [$bterm getName]]
    set buffer [odb::dbInst_create $block $port_master port_buffer_$name]
    set inner [odb::dbNet_create $block port_net_$name]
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
