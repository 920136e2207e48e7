# load splits ahead of the ECO's reroute
# the reroute gives every net a new tree. In engine run e4, a register's enable net of 117 loads over about
# 15 x 20 um, driven by one BUFx24, read 260 ps at its far loads on the first extraction and 347 to 406 ps after
# the reroute in two ECO runs, past the kit's 320 ps limit, where no Vt swap helps; repair_design, with a slew
# margin of 40% or a limit of 32 loads, left 94 loads on the net or strung slow fanout buffers on the decoder's
# paths. Each net of more than 40 loads whose far loads read more than 60% of the limit on this extraction is
# split here instead: its loads are cut into strips of at most 30 along the longer side of their box, and each
# strip gets a buffer at its middle (42 nets and 124 buffers on e4's routed database).
set split_loads 40
set split_group 30
set split_slew [expr {0.6 * 320.0}]
set split_cell BUFx8_ASAP7_75t_R
set split_nets 0
set split_buffers 0
set dbu [$block getDefUnits]
foreach sta_net [get_nets *] {
    set net [sta::sta_to_db_net $sta_net]
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getFirstOutput] eq "NULL"} {
        continue
    }
    set load_pins [get_pins -quiet -of_objects $sta_net -filter "direction == input"]
    if {[llength $load_pins] <= $split_loads} {
        continue
    }
    set worst 0
    foreach pin $load_pins {
        foreach property {slew_max_rise slew_max_fall} {
            set slew [get_property $pin $property]
            if {[string is double -strict $slew] && $slew > $worst} {
                set worst $slew
            }
        }
    }
    if {$worst <= $split_slew} {
        continue
    }
    set loads [lmap pin $load_pins {sta::sta_to_db_pin $pin}]
    set points {}
    foreach iterm $loads pin $load_pins {
        set box [$iterm getBBox]
        lappend points [list $iterm [$box xCenter] [$box yCenter] $pin]
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set points [lsort -integer -index [expr {$wide ? 1 : 2}] $points]
    set groups [expr {([llength $points] + $split_group - 1) / $split_group}]
    set size [expr {([llength $points] + $groups - 1) / $groups}]
    set name [get_full_name $sta_net]
    for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $points [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
        set x [expr {[tcl::mathop::+ {*}[lmap point $members {lindex $point 1}]] / [llength $members] / double($dbu)}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $members {lindex $point 2}]] / [llength $members] / double($dbu)}]
        set pins [lmap point $members {lindex $point 3}]
        insert_buffer -buffer_cell $split_cell -net $sta_net -load_pins $pins -location [list $x $y] \
            -buffer_name split_${split_nets}_$group -net_name split_${split_nets}_${group}_net
        incr split_buffers
    }
    puts [format "load split: %s, %d loads read %.0f ps at the far ones, %d buffers" $name [llength $loads] $worst $groups]
    incr split_nets
}
puts "load split: $split_nets nets, $split_buffers buffers"
