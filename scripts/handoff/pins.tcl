# pin rows of the loaded database, in the order of the hand-off pin table

proc microns {value} {
    return [format "%.3f" [expr {$value / double([[ord::get_db_block] getDefUnits])}]]
}

proc pin_group {level name} {
    if {$level eq "cce_engine"} {
        set groups {ingress {in_* ctl_start_*} egress {out_*}}
    } else {
        set groups {ingress {src_* desc_*} egress {dst_* size_* done_*}}
    }
    foreach {group patterns} $groups {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                return $group
            }
        }
    }
    return control
}

# edge and offset of a pin box in an outline of width by height, the block placed R0 or MY. Offsets run from
# the west end of the south and north edges and from the south end of the east and west edges.
proc pin_place {box width height orientation} {
    lassign $box x0 y0 x1 y1
    if {$orientation eq "MY"} {
        lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
    }
    if {$x1 == $width} {
        set edge east
    } elseif {$x0 == 0} {
        set edge west
    } elseif {$y1 == $height} {
        set edge north
    } elseif {$y0 == 0} {
        set edge south
    } else {
        set edge inside
    }
    if {$edge in {east west inside}} {
        set offset [expr {($y0 + $y1) / 2.0}]
    } else {
        set offset [expr {($x0 + $x1) / 2.0}]
    }
    return [list $edge [microns $offset]]
}

proc outline {} {
    set die [[ord::get_db_block] getDieArea]
    return "[microns [$die dx]] x [microns [$die dy]] um"
}

proc pin_rows {level} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set rows {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$bterm getName]
        set bpins [$bterm getBPins]
        if {![llength $bpins]} {
            error "$name has no pin shape"
        }
        set shape [lindex [[lindex $bpins 0] getBoxes] 0]
        set box [list [expr {[$shape xMin] - [$die xMin]}] [expr {[$shape yMin] - [$die yMin]}] \
            [expr {[$shape xMax] - [$die xMin]}] [expr {[$shape yMax] - [$die yMin]}]]
        set layer [[$shape getTechLayer] getName]
        set direction [string tolower [$bterm getIoType]]
        set group [pin_group $level $name]
        if {$level eq "cce_engine"} {
            lassign [pin_place $box [$die dx] [$die dy] R0] edge offset
            lassign [pin_place $box [$die dx] [$die dy] MY] mirrored_edge mirrored_offset
            lappend rows [list $group $name $direction $layer $edge $offset $mirrored_edge $mirrored_offset]
        } else {
            lassign [pin_place $box [$die dx] [$die dy] R0] edge offset
            lappend rows [list $edge $group $name $direction $layer $offset]
        }
    }

    # south to north along the engine's edge, and edge by edge at the top
    if {$level eq "cce_engine"} {
        return [lsort -real -index 5 [lsort -dictionary -index 1 $rows]]
    }
    set sorted {}
    foreach edge {south east north west inside} {
        set on_edge [lmap row $rows {expr {[lindex $row 0] eq $edge ? $row : [continue]}}]
        lappend sorted {*}[lsort -real -index 5 [lsort -dictionary -index 2 $on_edge]]
    }
    return $sorted
}

proc pin_columns {level} {
    if {$level eq "cce_engine"} {
        return {group pin direction layer edge_r0 offset_r0 edge_my offset_my}
    }
    return {edge group pin direction layer offset}
}
