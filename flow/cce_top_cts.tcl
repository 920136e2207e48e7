set input $::env(BUILD)/$::env(DESIGN)/place.odb
source flow/setup.tcl
source flow/cce_top_settings.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}
set block [ord::get_db_block]

proc report_stage {stage} {
    puts [format "timing %s: setup %.1f ps (tns %.1f ps), hold %.1f ps (tns %.1f ps)" $stage \
        [sta::worst_slack -max -scene slow] [sta::total_negative_slack -max -scene slow] \
        [sta::worst_slack -min -scene fast] [sta::total_negative_slack -min -scene fast]]
}

proc report_engines {} {
    foreach engine {u_engine0 u_engine1 u_engine2 u_engine3} {
        set clock_pin [get_pins $engine/core_clk]
        set inputs [get_pins -of_objects [get_cells $engine] -filter "direction == input"]
        set outputs [get_pins -of_objects [get_cells $engine] -filter "direction == output"]
        puts [format "engine %s: clock at %.1f ps (SS) %.1f ps (FF), into it setup %.1f hold %.1f ps, out of it setup %.1f hold %.1f ps" \
            $engine [get_property $clock_pin arrival_max_rise] [get_property $clock_pin arrival_min_rise] \
            [get_property [lindex [find_timing_paths -to $inputs -path_delay max -scenes slow] 0] slack] \
            [get_property [lindex [find_timing_paths -to $inputs -path_delay min -scenes fast] 0] slack] \
            [get_property [lindex [find_timing_paths -through $outputs -path_delay max -scenes slow] 0] slack] \
            [get_property [lindex [find_timing_paths -through $outputs -path_delay min -scenes fast] 0] slack]]
    }
}

# port buffers
# every port gets its buffer before the tree, so that the ECO after routing need not add cells for them
source flow/port_buffers.tcl
detailed_placement

# engine and offset table clocks off the tree
# the tree builder would put the engines on a macro tree with the clock gates and delay the registers behind it by
# the engines' insertion delay, which came to 700 ps at SS. The engines are fed by hand instead, below.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {core_clk rclk wclk}} {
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

source flow/leaf_moves.tcl

# registers on trunk nets
# the tree builder can leave a register on a net that drives further buffers: in top run t6, bist_fail_high[10]
# hung on a trunk net that drove 16 buffers over 47 x 36 um, and its clock pin saw 97.9 ps of slew at TT. Each such
# register goes onto the nearest leaf below the same net, reached through buffers alone, so that it lands behind
# no clock gate that it was not behind already.
proc distance {inst iterm} {
    lassign [$inst getLocation] x y
    set box [$iterm getBBox]
    return [expr {abs($x - [$box xCenter]) + abs($y - [$box yCenter])}]
}
proc leaves_below {net} {
    set leaves {}
    set buffers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match clkbuf* [[$iterm getInst] getName]]} {
            lappend buffers [$iterm getInst]
        }
    }
    foreach buffer $buffers {
        set below [[$buffer findITerm Y] getNet]
        if {$below eq "NULL"} {
            continue
        }
        set has_registers 0
        set has_buffers 0
        foreach iterm [$below getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[string match clkbuf* [[$iterm getInst] getName]]} {
                set has_buffers 1
            } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                set has_registers 1
            }
        }
        if {$has_buffers} {
            lappend leaves {*}[leaves_below $below]
        } elseif {$has_registers} {
            lappend leaves [list $below $buffer]
        }
    }
    return $leaves
}
set trunk_moves 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} {
        continue
    }
    set registers {}
    set buffered 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[string match clkbuf* [[$iterm getInst] getName]]} {
            set buffered 1
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![[[$iterm getInst] getMaster] isBlock]} {
            lappend registers $iterm
        }
    }
    if {!$buffered || [llength $registers] == 0} {
        continue
    }
    set leaves [leaves_below $net]
    if {[llength $leaves] == 0} {
        error "no leaf below trunk net [$net getName] for its [llength $registers] registers"
    }
    foreach iterm $registers {
        set best ""
        set best_distance 0
        foreach leaf $leaves {
            lassign $leaf leaf_net buffer
            set d [distance $buffer $iterm]
            if {$best eq "" || $d < $best_distance} {
                set best $leaf_net
                set best_distance $d
            }
        }
        puts [format "register %s moved from trunk net %s to leaf net %s, %.1f um away" \
            [[$iterm getInst] getName] [$net getName] [$best getName] \
            [expr {double($best_distance) / [$block getDefUnits]}]]
        $iterm disconnect
        $iterm connect $best
        incr trunk_moves
    }
}
puts "registers moved off trunk nets: $trunk_moves"

# buffers placed by hand
proc place_beside {inst x y} {
    set site 54
    set row 270
    $inst setLocation [expr {$site * round($x / $site)}] [expr {$row * round($y / $row)}]
    $inst setPlacementStatus PLACED
}
proc insert_buffer {loads name x y} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] $name]
    place_beside $buffer $x $y
    [$buffer findITerm A] connect [[lindex $loads 0] getNet]
    set net [odb::dbNet_create $block [string map {clkbuf_ clknet_} $name]]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    return $buffer
}

# offset table clocks on the register tree
# only leaves that reach their root through buffers alone qualify, so that the table lands behind no clock gate.
# The table gets a buffer of its own beside its clock pins, fed from the input of its nearest leaf buffer. Beside
# that leaf, the buffer clocked the table 137 ps after the registers' mean at SS, as it drove the 65 um to the
# table with the table's 50 fF at the far end. Fed from that leaf buffer's input net itself, the table's buffer
# put about 120 um of wire on the level-two buffer that drives the leaf: in top run t14 that net carried 17 leaves
# and the table's buffer, 40 fF, and the leaf halfway along it clocked table_write_address[3] 56.9 ps after the
# port registers' mean at SS (the limit is 55.6). The table's buffer is therefore fed by a buffer of its own, a
# twin of that level-two buffer beside it, driven from the same net, so that the wire to the table loads no leaf.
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
    if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]] || [tree_root $net] ne "core_clk"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
            lappend leaves $net [$driver getInst]
            break
        }
    }
}
set table_pins {}
foreach {iterm root_name} $macro_clocks {
    if {[[$iterm getMTerm] getName] ne "core_clk"} {
        lappend table_pins $iterm
    }
}
set pin_box [[lindex $table_pins 0] getBBox]
set best ""
set best_distance 0
foreach {net driver} $leaves {
    set d [distance $driver [lindex $table_pins 0]]
    if {$best eq "" || $d < $best_distance} {
        set best $net
        set best_distance $d
    }
}
if {$best eq ""} {
    error "no register leaf of core_clk for the offset table"
}
set leaf_buffer [[$best getFirstOutput] getInst]
foreach iterm $table_pins {
    $iterm connect [[$leaf_buffer findITerm A] getNet]
}
set table_buffer [insert_buffer $table_pins clkbuf_offset_table [expr {[$pin_box xCenter] - 2000}] [$pin_box yCenter]]
set level_two [[[$leaf_buffer findITerm A] getNet] getFirstOutput]
if {$level_two eq "NULL" || ![string match BUF* [[[$level_two getInst] getMaster] getName]]} {
    error "the leaf buffer [$leaf_buffer getName] nearest the offset table has no buffer above it"
}
set level_two [$level_two getInst]
set table_input [$table_buffer findITerm A]
$table_input disconnect
$table_input connect [[$level_two findITerm A] getNet]
lassign [$level_two getLocation] twin_x twin_y
insert_buffer [list $table_input] clkbuf_offset_table_feed [expr {$twin_x + 2000}] $twin_y
puts [format "offset table's buffer fed by a twin of %s" [$level_two getName]]
puts [format "offset table fed from the input of %s, %.1f um away" [$leaf_buffer getName] \
    [expr {double($best_distance) / [$block getDefUnits]}]]

# engine clock feeds
# an engine's registers are clocked its insertion delay after its clock pin, which the view gives as the earliest
# and latest clock tree path. The engine pins are balanced to lead the top's registers by the middle of that range
# at SS.
proc clock_tree_path {kind} {
    set text [read [set channel [open $::env(BUILD)/cce_engine/cce_engine_slow.lib]]][close $channel]
    if {![regexp "pin\\(\"core_clk\"\\).*?timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\(scalar\\) \{\\s*values\\(\"(\[-0-9.\]+)\"\\)" \
            $text -> delay]} {
        error "the engine view has no $kind clock tree path on core_clk"
    }
    return $delay
}
set earliest [clock_tree_path min]
set latest [clock_tree_path max]
if {$earliest <= 0} {
    error "the engine view gives no clock tree (earliest path $earliest ps): write it from a database with a tree"
}
set insertion [expr {($earliest + $latest) / 2}]

# a root buffer at the pin spares every sink the slow edge of the port's driver over the long net to the spine
set port_net [[$block findBTerm core_clk] getNet]
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set port_x [expr {[$pin_box xCenter] - 3000}]
set port_y [$pin_box yCenter]
set register_loads [$port_net getITerms]
set root [insert_buffer $register_loads clkbuf_port_core_clk $port_x $port_y]
set root_net [[$root findITerm Y] getNet]

# engine feed at the middle of the spine, one buffer beside each engine pin
set spine_x [expr {([[[$block findInst u_engine0] getBBox] xMax] + [[[$block findInst u_engine1] getBBox] xMin]) / 2}]
set spine_y [expr {([[[$block findInst u_engine0] getBBox] yMax] + [[[$block findInst u_engine2] getBBox] yMin]) / 2}]
set engine_pins {}
foreach {iterm root_name} $macro_clocks {
    if {[[$iterm getMTerm] getName] eq "core_clk"} {
        lappend engine_pins $iterm
    }
}
foreach iterm $engine_pins {
    $iterm connect $root_net
}
set feed [insert_buffer $engine_pins clkbuf_engines $spine_x $spine_y]
foreach iterm $engine_pins {
    set engine [$iterm getInst]
    set box [$iterm getBBox]
    set inward [expr {[$engine getOrient] eq "MY" ? 2000 : -2000}]
    insert_buffer [list $iterm] clkbuf_engine_[$engine getName] [expr {[$box xCenter] - $inward}] [$box yCenter]
}

# port registers
# the tree builder balances each clock gate's branch with delay buffers ahead of the gate, and overshot on the
# register port's read data: those 32 registers were clocked 115 ps after the registers' mean at placement and
# 97 ps after the port registers' mean once routed, where the port budgets allow 55.6 ps. A port register is one
# that a port reaches, or that reaches a port, through logic alone. While one is more than 30 ps later than their
# mean at SS, the delay buffer nearest to it on its clock path is taken out.
proc port_registers {} {
    set inputs {}
    foreach port [all_inputs -no_clocks] {
        if {![regexp {^(scan_|test_mode|.*rst_n)} [get_name $port]]} {
            lappend inputs $port
        }
    }
    set pins [get_fanout -from $inputs -endpoints_only -flat -pin_levels 1000]
    lappend pins {*}[get_fanin -to [all_outputs] -startpoints_only -flat]
    set registers {}
    foreach pin $pins {
        if {[$pin is_top_level_port] || [get_name $pin] ni {D CLK}} {
            continue
        }
        set cell [get_cells -of_objects $pin]
        if {[string match {*DF*} [get_property $cell ref_name]]} {
            lappend registers [get_full_name $cell]
        }
    }
    set clocks {}
    foreach cell [lsort -unique $registers] {
        set clock_pin [get_pins $cell/CLK]
        if {"core_clk" in [lmap clock [get_property $clock_pin clocks] {get_name $clock}]} {
            lappend clocks $clock_pin
        }
    }
    return $clocks
}
proc delay_buffer_above {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set above [$driver getInst]
        if {[string match delaybuf_* [$above getName]]} {
            return $above
        }
        set input [$above findITerm A]
        if {$input eq "NULL"} {
            set input [$above findITerm CLK]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}
set ::clock_tree_built 1
read_sdc flow/$design.sdc
set removed 0
while {1} {
    estimate_parasitics -placement
    set pins [port_registers]
    set arrivals {}
    foreach pin $pins {
        lappend arrivals [list [get_property $pin arrival_max_rise] $pin]
    }
    set mean [expr {[tcl::mathop::+ {*}[lmap a $arrivals {lindex $a 0}]] / [llength $arrivals]}]
    set port_earliest [lindex [lsort -real -index 0 $arrivals] 0 0]
    lassign [lindex [lsort -real -index 0 $arrivals] end] port_latest pin
    puts [format "port registers: %d, mean %.1f ps, earliest %.1f ps, latest %.1f ps at %s" [llength $pins] $mean \
        $port_earliest $port_latest [get_full_name $pin]]
    if {$port_latest - $mean <= 30 || $removed >= 12} {
        break
    }
    set buffer [delay_buffer_above [sta::sta_to_db_inst [get_cells -of_objects $pin]]]
    if {$buffer eq ""} {
        puts "no delay buffer above [get_full_name $pin]"
        break
    }
    set in_net [[$buffer findITerm A] getNet]
    set out_net [[$buffer findITerm Y] getNet]
    foreach iterm [$out_net getITerms] {
        if {$iterm ne [$buffer findITerm Y]} {
            $iterm disconnect
            $iterm connect $in_net
        }
    }
    puts "taken out [$buffer getName]"
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $out_net
    incr removed
}
puts "delay buffers taken out for the port registers: $removed"

# balance
# whichever side leads by too much gets buffers ahead of it, one at a time: the engines' feed when the pins lead
# the registers' mean by more than the insertion, the register tree otherwise.
proc engine_lead {} {
    estimate_parasitics -placement
    set arrivals {}
    foreach engine {u_engine0 u_engine1 u_engine2 u_engine3} {
        lappend arrivals [get_property [get_pins $engine/core_clk] arrival_max_rise]
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / 4.0}]
    return [list $mean [expr {[mean_clock_arrival core_clk slow] - $mean}]]
}
lassign [engine_lead] arrival lead
puts [format "engine clock tree path %.1f to %.1f ps, lead wanted %.1f ps, engine pins at %.1f ps and %.1f ps ahead" \
    $earliest $latest $insertion $arrival $lead]
set engine_head [$feed findITerm A]
set register_head {}
foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $feed} {
        lappend register_head $iterm
    }
}
set stages 0
set step 0.0
while {abs($lead - $insertion) > $step / 2} {
    if {$lead > $insertion} {
        set buffer [insert_buffer [list $engine_head] clkbuf_engines_$stages $spine_x $spine_y]
        set engine_head [$buffer findITerm A]
    } else {
        set buffer [insert_buffer $register_head clkbuf_registers_$stages $port_x $port_y]
        set register_head [list [$buffer findITerm A]]
    }
    set previous $lead
    lassign [engine_lead] arrival lead
    set step [expr {abs($previous - $lead)}]
    incr stages
    if {$stages > 40} {
        error [format "no balance after %d buffers, with the engine pins %.1f ps ahead" $stages $lead]
    }
}
puts [format "engine pins at %.1f ps at SS after %d balance buffers, %.1f ps ahead of the registers' mean" \
    $arrival $stages $lead]

# scan chains
# the top keeps its chains as stitched at placement. Walked again by the leaves of the built tree, as the engine's
# are, they took the shift paths' hold buffers at global route from 2,060 to 95 (trials x3 and x4), but their
# longer links and the nets between the strip east of the engines and the spine ran far longer once routed than
# their estimate, since no top layer crosses an engine horizontally: top runs t11 and t12a to t12c ended with
# setup at -182 to -997 ps on them, or stopped on repeaters over an engine (runs/hold_recovery.rst).

# constraints on the built tree
# the port budgets count from the registers' mean arrival, which exists only now.
estimate_parasitics -placement
read_sdc flow/$design.sdc
write_db $build/tree.odb
report_clock_skew
report_stage tree
report_engines

# setup and hold repair
# long nets are buffered here by length on the placement estimate, and again at global route.
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
repair_design -max_wire_length 120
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
        set master [[$inst getMaster] getName]
        if {[dict exists $new [$inst getName]]} {
            lappend kinds {*}[feeds [$inst getFirstOutput] $new]
        } elseif {$master eq "cce_engine"} {
            lappend kinds engine
        } elseif {[[$inst getMaster] isBlock]} {
            lappend kinds table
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
set counts [dict create engine 0 table 0 logic 0 port 0]
dict for {name inst} $new {
    foreach kind [lsort -unique [feeds [$inst getFirstOutput] $new]] {
        dict incr counts $kind
    }
}
puts "cells added in repair: [dict size $new], on paths to engine inputs [dict get $counts engine],\
    to offset table inputs [dict get $counts table], to register inputs [dict get $counts logic],\
    to ports [dict get $counts port]"

write_db $build/cts.odb
estimate_parasitics -placement
report_design_area
report_clock_skew
report_stage cts
report_engines
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay max -scenes slow -fields {fanout capacitance slew} -digits 1
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -digits 1
