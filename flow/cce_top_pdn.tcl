set input $::env(BUILD)/cce_top/floorplan.odb
source flow/setup.tcl

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# engine supply pins
# signoff feeds each engine's current in at the middle of its M6 supply pins, and in the layout it spreads along
# them. The M7 and M8 straps are placed from the engines as placed: a VDD M7 strap on the middle line of every
# engine column, and a VDD M8 strap over the VDD pins of both engine rows, which stand 0.54 um out of step.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core_area [$block getCoreArea]
set core_x [expr {[$core_area xMin] / double($dbu)}]
set core_y [expr {[$core_area yMin] / double($dbu)}]
set middles {}
set vdd_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "cce_engine"} {
        continue
    }
    set box [$inst getBBox]
    lappend middles [expr {([$box xMin] + [$box xMax]) / 2}]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ne "VDD"} {
            continue
        }
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            if {[$layer getName] eq "M6"} {
                lappend vdd_pins [expr {([$rect yMin] + [$rect yMax]) / 2}]
            }
        }
    }
}
set middles [lsort -integer -unique $middles]
if {[llength $middles] != 2 || [llength $vdd_pins] == 0} {
    error "expected two engine columns with M6 supply pins, found [llength $middles] columns and [llength $vdd_pins] pins"
}

# M7: pairs of 0.544 um at a pitch that divides the distance between the columns' middle lines, 6 um at most
set pair [expr {0.544 + 0.096}]
set span [expr {[lindex $middles 1] - [lindex $middles 0]}]
set steps [expr {int(ceil($span / (6.0 * $dbu)))}]
if {$span % $steps} {
    error "the engine columns stand [expr {$span / double($dbu)}] um apart, which $steps steps do not divide"
}
set m7_pitch [expr {$span / $steps / double($dbu)}]
# pdngen counts the offset from the core's edge to the middle of the first strap, which is VSS
set m7_offset [expr {fmod([lindex $middles 0] / double($dbu) - $pair - $core_x, $m7_pitch)}]

# M8: pairs of 1.9 um every 5.4 um, the VDD strap centred on the mean phase of the engines' VDD pins
set m8_pitch 5.4
set phases {}
foreach y $vdd_pins {
    lappend phases [expr {fmod($y / double($dbu), $m8_pitch)}]
}
set phases [lsort -real -unique $phases]
set vdd_middle [expr {([lindex $phases 0] + [lindex $phases end]) / 2}]
if {[lindex $phases end] - [lindex $phases 0] > 1.9 / 2 - 0.144} {
    error "the engines' VDD pins lie [expr {[lindex $phases end] - [lindex $phases 0]}] um out of step, too far for one M8 strap"
}
set m8_offset [expr {fmod($vdd_middle - (1.9 + 0.8) - $core_y + 2 * $m8_pitch, $m8_pitch)}]
puts [format "grid: M7 pitch %.3f offset %.3f, M8 offset %.3f" $m7_pitch $m7_offset $m8_offset]

# cell rails, straps and mesh
# M5 and M6 straps serve the spine and the channel, and M7 straps cross the engines to reach their M6 supply
# pins with vias at every crossing. The four engines draw about 330 mW on 0.06 mm2, and the M8 and M9 mesh is fed
# from the bumps: M8 straps of 1.9 um at the engines' pin pitch carry the current from the M7 straps, and M9
# straps just under the 2 um maximum width, a pair every 12.5 um, put both rails under every 16 um bump. The cut
# pitches keep the stacked vias apart as the rules want. M8 and M9 carry no signals.
define_pdn_grid -name core -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width 1.9 -spacing 0.8 -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width 1.9 -spacing 0.4 -pitch 12.5 -offset 2.0
add_pdn_connect -grid core -layers {M1 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# engines
define_pdn_grid -name engines -macro -cells cce_engine -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid engines -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid engines -layers {M7 M8}

# offset table
# the table draws about 6 mW through M4 bars across its 6 um width. Straps of its own on M5 to M7, as dense as
# those layers allow, spread that current over the M8 straps above it; through the core grid's single M5 and M7
# strap it dropped 40 mV.
define_pdn_grid -name table -macro -cells fakeregfile_32x46 -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid table -layer M5 -width 0.12 -spacing 0.072 -pitch 0.864 -offset 0.2
add_pdn_stripe -grid table -layer M6 -width 0.288 -spacing 0.096 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid table -layer M7 -width 0.544 -spacing 0.096 -pitch 1.28 -offset 0.2
add_pdn_connect -grid table -layers {M4 M5}
add_pdn_connect -grid table -layers {M5 M6}
add_pdn_connect -grid table -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid table -layers {M7 M8}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
write_db $build/pdn.odb
