set input $::env(BUILD)/cce_top/floorplan.odb
source flow/setup.tcl

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# cell rails, straps and mesh
# M5 and M6 straps serve the spine and the channel, M7 straps cross the engines to reach their M6 supply pins,
# and the M8 and M9 mesh is fed from the bumps. The four engines draw about 330 mW on 0.06 mm2, so the mesh is as
# dense as the rules allow: straps just under the 2 um maximum width of M8 and M9, a pair every 12.5 um, which
# puts both rails under every 16 um bump and an M8 strap within 6.25 um of every point on an M7 strap. The cut
# pitches keep the stacked vias apart as the rules want.
define_pdn_grid -name core -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.9 -spacing 0.4 -pitch 12.5 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.9 -spacing 0.4 -pitch 12.5 -offset 2.0
add_pdn_connect -grid core -layers {M1 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# engines
define_pdn_grid -name engines -macro -cells cce_engine -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid engines -layers {M6 M7} -cut_pitch {0.078 0.078}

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
