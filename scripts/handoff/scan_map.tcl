# scan chains of a final database, traced from each scan input through buffers and inverters to its scan output
# and held against the flow's scan map of the same database. The engine's chains go to a list that the top's
# session reads, and the top's session writes the hand-off map.
set level $::env(HANDOFF_LEVEL)
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]

proc is_buffer {master} {
    return [regexp {^(BUF|HB)} $master]
}
proc is_inverter {master} {
    return [regexp {^INV} $master]
}

# the register, partition pin or scan output that a net leads to, and whether an inverter lies between
proc next_stop {net inverted} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
            return [list port $bterm $inverted]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "SI"} {
            return [list flop $inst $inverted]
        }
        if {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
            return [list partition $iterm $inverted]
        }
        if {[is_buffer $master] || [is_inverter $master]} {
            set found [next_stop [[$inst getFirstOutput] getNet] [expr {$inverted ^ [is_inverter $master]}]]
            if {$found ne ""} {
                return $found
            }
        }
    }
    return ""
}

# the clock port that a clock pin's net comes from, through the tree's buffers, inverters and clock gates
proc clock_root {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            break
        }
    }
    return ""
}

proc plain {name} {
    return [string map {\\ {}} $name]
}

# the flow's map, chain by chain in shift order
proc read_flow_map {path} {
    set chains {}
    set channel [open $path]
    while {[gets $channel line] >= 0} {
        if {[string match "#*" $line] || [string trim $line] eq ""} {
            continue
        }
        lassign [split $line " "] chain position name
        dict lappend chains $chain $name
    }
    close $channel
    return $chains
}
set flow_map [read_flow_map $::env(HANDOFF_FLOW_MAP)]

# engine chains, for the copies at the top
set engine_chains {}
if {$level eq "cce_top"} {
    set channel [open $::env(HANDOFF_ENGINE_CHAINS)]
    while {[gets $channel line] >= 0} {
        lassign [split $line "\t"] index length inverts clock first last
        dict set engine_chains $index [list $length $inverts $first $last]
    }
    close $channel
}

set problems {}
set rows {}
set inputs [lsort -dictionary [lmap bterm [$block getBTerms] {
    expr {[string match "scan_in\\\[*" [$bterm getName]] ? [$bterm getName] : [continue]}
}]]
foreach input $inputs {
    set index [string map {scan_in\[ {} \] {}} $input]
    set listed {}
    set length 0
    set inversion 0
    set clocks {}
    set first ""
    set last ""
    set through {}
    set stop [next_stop [[$block findBTerm $input] getNet] 0]
    while {$stop ne "" && [lindex $stop 0] ne "port"} {
        lassign $stop kind object inverted
        set inversion [expr {$inversion ^ $inverted}]
        if {$kind eq "flop"} {
            lappend listed [$object getName]
            incr length
            # the chain runs from each register's inverting output
            set inversion [expr {$inversion ^ 1}]
            dict set clocks [clock_root [[$object findITerm CLK] getNet]] 1
            if {$first eq ""} {
                set first [plain [$object getName]]
            }
            set last [plain [$object getName]]
            set stop [next_stop [[$object findITerm QN] getNet] 0]
            continue
        }
        set inst [$object getInst]
        set pin [[$object getMTerm] getName]
        set engine_index [string map {scan_in\[ {} \] {}} $pin]
        lappend listed "[$inst getName]/$pin"
        if {![dict exists $engine_chains $engine_index]} {
            lappend problems "$input reaches [$inst getName]/$pin, which starts no engine chain"
            break
        }
        lassign [dict get $engine_chains $engine_index] engine_length engine_inverts engine_first engine_last
        incr length $engine_length
        set inversion [expr {$inversion ^ ($engine_inverts eq "yes")}]
        dict set clocks [clock_root [[$inst findITerm core_clk] getNet]] 1
        if {$first eq ""} {
            set first [$inst getName]/$engine_first
        }
        set last [$inst getName]/$engine_last
        lappend through "[$inst getName] chain $engine_index"
        set stop [next_stop [[$inst findITerm [string map {scan_in scan_out} $pin]] getNet] 0]
    }
    if {$stop eq ""} {
        lappend problems "$input reaches neither a register nor a scan output after $length registers"
        continue
    }
    lassign $stop kind bterm inverted
    set inversion [expr {$inversion ^ $inverted}]
    if {[$bterm getName] ne "scan_out\[$index\]"} {
        lappend problems "$input ends at [$bterm getName]"
    }
    if {![dict exists $flow_map $index] || [dict get $flow_map $index] ne $listed} {
        lappend problems "$input differs from the flow's scan map"
    }
    if {[dict size $clocks] != 1 || [dict exists $clocks ""]} {
        lappend problems "$input has registers on the clocks '[join [dict keys $clocks] {', '}]'"
    }
    set passage [expr {[llength $through] ? [join $through ", "] : "top only"}]
    lappend rows [list $index $input [$bterm getName] [lindex [dict keys $clocks] 0] $length \
        [expr {$inversion ? "yes" : "no"}] $first $last $passage]
}
if {[llength $rows] != [dict size $flow_map]} {
    lappend problems "[llength $rows] chains traced, [dict size $flow_map] in the flow's scan map"
}
if {[llength $problems]} {
    error "scan map of $level: [join $problems {; }]"
}

if {$level eq "cce_engine"} {
    set channel [open $::env(HANDOFF_ENGINE_CHAINS) w]
    foreach row $rows {
        lassign $row index input output clock length inverts first last
        puts $channel [join [list $index $length $inverts $clock $first $last] "\t"]
    }
    close $channel
    puts "scan map: [llength $rows] chains of cce_engine"
} else {
    # the hand-off map
    set longest [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 4}]]
    set map [open $::env(HANDOFF_SCAN_MAP) w]
    puts $map "# written by scripts/handoff/scan_map.tcl from the final databases and scan maps of cce_top and cce_engine"
    puts $map "# test_mode is held at 1 for the whole test, so core_rst_n and mgmt_rst_n reach the registers directly and are held high."
    puts $map "# Shift with scan_en at 1 and capture with scan_en at 0, core_clk and mgmt_clk at 5 ns in both, pulsed together as one tester clock and timed so. scan_en changes at least one period before the next rising edge."
    puts $map "# scan_in changes within 1 ns after a rising edge, and scan_out is strobed in the last 1 ns before the next one."
    puts $map "# A full load takes $longest shift edges. A bit reaches scan_out 'length' edges after it entered, inverted where 'inverts' is yes."
    puts $map [join {chain scan_in scan_out clock length inverts first last through} "\t"]
    foreach row $rows {
        puts $map [join $row "\t"]
    }
    close $map
    puts "scan map: [llength $rows] chains of cce_top, the longest $longest registers"
}
