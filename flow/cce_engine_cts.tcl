set input $::env(BUILD)/$::env(DESIGN)/place.odb
source flow/setup.tcl
source flow/cce_engine_settings.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}
set block [ord::get_db_block]

proc distance {inst iterm} {
    lassign [$inst getLocation] x y
    set box [$iterm getBBox]
    return [expr {abs($x - [$box xCenter]) + abs($y - [$box yCenter])}]
}

# register file clocks off the tree
# the tree builder would put the banks on a macro tree of their own, balanced apart from the registers. Their
# clock pins are taken off here and joined to the register tree below.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {rclk wclk}} {
            lappend macro_clocks $iterm [[$iterm getNet] getName]
            $iterm disconnect
        }
    }
}
puts "macro clock pins taken off the tree: [expr {[llength $macro_clocks] / 2}]"

# clock tree
estimate_parasitics -placement
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable -apply_ndr none
source flow/leaf_split.tcl
source flow/leaf_moves.tcl

# register file clock buffers
# only leaves that reach their root through buffers alone qualify, so that no macro lands behind a clock gate.
proc tree_root {net} {
    set driver [$net getFirstOutput]
    while {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set net [[[$driver getInst] findITerm A] getNet]
        set driver [$net getFirstOutput]
    }
    return [$net getName]
}
set leaves {}
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} {
        continue
    }
    if {[tree_root $net] ni [lsort -unique [dict values $macro_clocks]]} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
            lappend leaves $net [$driver getInst]
            break
        }
    }
}

# each bank gets a buffer of its own beside its clock pins, fed from the net one level above its nearest leaf. A
# bank's two clock pins load 50 fF: fed from the leaf's own input, the bank was clocked about 45 ps after the
# registers' mean, and its input pins then needed a hold buffer each.
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set bank_nets {}
foreach {iterm root} $macro_clocks {
    set bank [[$iterm getInst] getName]
    if {![dict exists $bank_nets $bank]} {
        set best ""
        set best_distance 0
        foreach {net driver} $leaves {
            set d [distance $driver $iterm]
            if {$best eq "" || $d < $best_distance} {
                set best $net
                set best_distance $d
            }
        }
        if {$best eq ""} {
            error "no leaf of $root near $bank"
        }
        set leaf_buffer [[$best getFirstOutput] getInst]
        set feed [[$leaf_buffer findITerm A] getNet]
        set parent [$feed getFirstOutput]
        if {$parent ne "NULL" && [string match BUF* [[[$parent getInst] getMaster] getName]]} {
            set feed [[[$parent getInst] findITerm A] getNet]
        }
        set bank_name [string map {. _} $bank]
        set buffer [odb::dbInst_create $block $buffer_master clkbuf_bank_$bank_name]
        set pin [$iterm getBBox]
        $buffer setLocation [$pin xCenter] [$pin yCenter]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $feed
        set net [odb::dbNet_create $block clknet_bank_$bank_name]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        dict set bank_nets $bank $net
        puts [format "%s on %s from %s, nearest leaf %s %.1f um away" $bank [$net getName] [$feed getName] \
            [$leaf_buffer getName] [expr {double($best_distance) / [$block getDefUnits]}]]
    }
    $iterm connect [dict get $bank_nets $bank]
}
detailed_placement

# scan chains in the order of the tree's leaves
source flow/scan_restitch.tcl

# constraints on the built tree
# the port budgets count from the registers' mean arrival, which exists only now and is taken from the parasitics
# at hand, so the tree's wires are estimated first.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc flow/$design.sdc
write_db $build/tree.odb
report_clock_skew
puts [format "timing tree: setup %.1f ps (tns %.1f ps), hold %.1f ps" \
    [sta::worst_slack -max -scene slow] [sta::total_negative_slack -max -scene slow] [sta::worst_slack -min -scene fast]]

# setup and hold repair
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
repair_design
repair_timing -setup -setup_margin 20
repair_hold $cts_hold_margin 30

# legalization
# legalization moves some hold buffers by several microns, so hold is repaired once more on the legal placement.
detailed_placement
estimate_parasitics -placement
repair_hold $cts_hold_margin 30
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# hold buffers by what they feed
proc feeds {iterm new} {
    set kinds {}
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return {}
    }
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
            continue
        }
        set inst [$load getInst]
        if {[dict exists $new [$inst getName]]} {
            lappend kinds {*}[feeds [$inst getFirstOutput] $new]
        } elseif {[[$inst getMaster] isBlock]} {
            lappend kinds macro
        } else {
            lappend kinds logic
        }
    }
    if {[llength [$net getBTerms]] > 0} {
        lappend kinds port
    }
    return $kinds
}
set new {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        dict set new [$inst getName] $inst
    }
}
set counts [dict create macro 0 logic 0 port 0]
dict for {name inst} $new {
    foreach kind [lsort -unique [feeds [$inst getFirstOutput] $new]] {
        dict incr counts $kind
    }
}
puts "cells added in repair: [dict size $new], on paths to macro inputs [dict get $counts macro],\
    to register inputs [dict get $counts logic], to ports [dict get $counts port]"

write_db $build/cts.odb
estimate_parasitics -placement
report_design_area
puts [format "timing cts: setup %.1f ps (tns %.1f ps), hold %.1f ps" \
    [sta::worst_slack -max -scene slow] [sta::total_negative_slack -max -scene slow] [sta::worst_slack -min -scene fast]]
report_checks -path_delay max -scenes slow -fields {fanout capacitance slew} -digits 1
report_checks -path_delay min -scenes fast -digits 1
