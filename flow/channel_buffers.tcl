# Nets between the east strip and the spine go through the channel
# The engines block M1 to M6, so a net between a cell in the strip east of engines 1 and 3 and a pin in the spine
# (an engine's own pins face the spine) runs through the channel between the engine rows, or on M7 over an engine.
# Its placement estimate is the straight L over the engine. Buffering by length on that estimate put a buffer in
# the strip 43 um north of the channel, and the route from it to engine 3's scan_in[0] ran through the channel and
# up the spine: 72 fF of wire against the estimate's 121 um, a slew of 926 ps at the pin and 309 ps of wire delay
# at SS, -264.5 ps of setup at global route (top run t12's probe on the global routes of the tree database). Top
# run t11 ended its ECO with five such inputs of engine 3 still failing.
# No layer of the top crosses an engine horizontally (M6 is blocked over it and M7 runs vertically), so such a net
# has no shorter way. Each net into or out of an engine with an end in the strip therefore gets a buffer near the
# channel's spine end, and one near its strip end when that end lies beside an engine, so that every piece runs
# straight along the strip, the channel or the spine, and buffering by length reads each piece as it will be routed.
# Setup repair at the tree stage keeps them (-skip_buffer_removal): on placement estimates they look needless.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set engines [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "cce_engine" ? $inst : [continue]}}]
if {[llength $engines] != 4} {
    error "channel buffers: [llength $engines] engines found, 4 expected"
}
set xmins {}
set xmaxs {}
set ymins {}
set ymaxs {}
foreach engine $engines {
    set box [$engine getBBox]
    lappend xmins [$box xMin]
    lappend xmaxs [$box xMax]
    lappend ymins [$box yMin]
    lappend ymaxs [$box yMax]
}
# the strip lies east of the engines, the spine between the two columns, the channel between the two rows
set strip_x [tcl::mathfunc::max {*}$xmaxs]
set spine_lo [tcl::mathfunc::min {*}$xmaxs]
set spine_hi [tcl::mathfunc::max {*}$xmins]
set channel_lo [tcl::mathfunc::min {*}$ymaxs]
set channel_hi [tcl::mathfunc::max {*}$ymins]
if {!($spine_lo < $spine_hi && $channel_lo < $channel_hi)} {
    error "channel buffers: no spine or channel between the engines"
}
set channel_y [expr {($channel_lo + $channel_hi) / 2}]
# the buffers stand in the channel, a few microns from its ends: where the channel crosses the spine, the spine's
# own vertical routes pass, and the strip holds the port buffers. Top run t12b put 110 nets' buffers in the spine at
# the crossing, and the ECO's new global route took nets through the crossing up to four times their routed length
# before it (net2337 23 fF at the route stage, 95 fF after the ECO).
set spine_x [expr {$spine_hi + 3 * $dbu}]
set mouth_x [expr {$strip_x - 3 * $dbu}]
set spread [expr {54 * 20}]
# an engine pin stands on the engine's edge, so the spine is widened by a micron at each side
set reach $dbu
set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]

proc channel_place {inst x y} {
    $inst setLocation [expr {54 * round($x / 54.0)}] [expr {270 * round($y / 270.0)}]
    $inst setPlacementStatus PLACED
}
proc channel_buffer {master count x y} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block $master channel_buffer_$count]
    if {$buffer eq "NULL"} {
        error "channel buffers: the name channel_buffer_$count is taken"
    }
    channel_place $buffer $x $y
    return $buffer
}
proc channel_net {count} {
    set net [odb::dbNet_create [ord::get_db_block] channel_net_$count]
    if {$net eq "NULL"} {
        error "channel buffers: the name channel_net_$count is taken"
    }
    return $net
}

set count 0
set nets 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isSpecial]} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    set strip {}
    set spine {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] ok x y
        if {!$ok} {
            error "channel buffers: no location for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        if {$x >= $strip_x} {
            lappend strip $iterm $y
        } elseif {$x >= $spine_lo - $reach && $x <= $spine_hi + $reach} {
            lappend spine $iterm $y
        }
    }
    if {[llength $strip] == 0 || [llength $spine] == 0} {
        continue
    }
    # only the nets into and out of an engine: the strip's other nets are the register port's, on mgmt_clk
    set engine_pins 0
    foreach {iterm y} $spine {
        if {[[[$iterm getInst] getMaster] getName] eq "cce_engine"} {
            incr engine_pins
        }
    }
    if {$engine_pins == 0} {
        continue
    }
    if {[dict exists $strip $driver]} {
        set far [dict remove $spine $driver]
        set near_y [dict get $strip $driver]
        set inward 1
    } elseif {[dict exists $spine $driver]} {
        set far [dict remove $strip $driver]
        set inward 0
    } else {
        continue
    }
    if {[dict size $far] == 0} {
        continue
    }
    # the strip end beside an engine needs a buffer at the channel's mouth too
    if {$inward} {
        set beside [expr {$near_y < $channel_lo || $near_y > $channel_hi}]
    } else {
        set beside 0
        dict for {iterm y} $far {
            if {$y < $channel_lo || $y > $channel_hi} {
                set beside 1
            }
        }
    }
    incr nets
    # the chain of new buffers from the driver's side: the mouth first for a net that runs inward
    set offset [expr {($nets % 8) * $spread}]
    set points [list [list [expr {$spine_x + $offset}] $channel_y]]
    if {$beside} {
        if {$inward} {
            set points [linsert $points 0 [list [expr {$mouth_x - $offset}] $channel_y]]
        } else {
            lappend points [list [expr {$mouth_x - $offset}] $channel_y]
        }
    }
    set source $net
    set names {}
    foreach point $points {
        set buffer [channel_buffer $master [incr count] {*}$point]
        [$buffer findITerm A] connect $source
        set source [channel_net $count]
        [$buffer findITerm Y] connect $source
        lappend names [$buffer getName]
    }
    dict for {iterm y} $far {
        $iterm disconnect
        $iterm connect $source
    }
    puts [format "channel buffers: %s, %d loads behind %s" [$net getName] [dict size $far] [join $names {, }]]
}
puts "channel buffers: $count buffers on $nets nets"
