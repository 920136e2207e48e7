# hold repair with the kit's delay cell
# The platform keeps every *xp* cell out of use, HB1xp67 to HB4xp67 among them. Hold repair alone may use
# HB2xp67 (RVT): at FF it gives about 24 ps for the area of a BUFx2 (0.0729 um2), which gives about 13, so a path
# needs half the cells for the same delay. The repair takes one buffer for a whole run, the one with the most delay
# for its area among those it may use; HB3xp67 and HB4xp67 (32 and 41 ps for 0.087 and 0.102 um2) would give more
# for their area but overshoot the many paths that need less than 24 ps, and stay out of use. Every other step
# (repair of setup, slew and load) keeps to the platform's list. Release 1.0 repaired with BUFx2 alone: 2,449 in the
# engine and 7,898 in the top (runs/hold_recovery.rst).
proc repair_hold {margin percent} {
    set cells [get_lib_cells */HB2xp67_ASAP7_75t_R]
    if {[llength $cells] == 0} {
        error "hold repair: HB2xp67_ASAP7_75t_R is in no library read"
    }
    unset_dont_use $cells
    repair_timing -hold -hold_margin $margin -max_buffer_percent $percent
    set_dont_use $cells
}
