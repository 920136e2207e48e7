# abstract of a hardened block
# write_abstract_lef bloats the occupied area only up to the core's outer rows, so a net of the parent could run
# in the margin beside the block's rails and edge cells. Every obstruction is widened to the block's outline.
proc write_block_abstract {lef} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set die [$block getDieArea]
    set outline [format "RECT  %.3f %.3f %.3f %.3f ;" [expr {[$die xMin] / double($dbu)}] \
        [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
    write_abstract_lef -bloat_occupied_layers $lef.raw
    set input [open $lef.raw]
    set output [open $lef w]
    set in_obs 0
    set obstructed {}
    while {[gets $input line] >= 0} {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set in_obs 1
        } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
            set in_obs 0
        } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
            puts $output $line
            puts $output "     $outline"
            lappend obstructed $layer
            continue
        } elseif {$in_obs && [regexp {^\s*RECT\s} $line]} {
            continue
        }
        puts $output $line
    }
    close $input
    close $output
    file delete $lef.raw
    foreach layer {M1 M2 M3 M4 M5 M6} {
        if {$layer ni $obstructed} {
            error "the abstract has no obstruction on $layer"
        }
    }
}
