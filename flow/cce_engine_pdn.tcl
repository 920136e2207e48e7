set input $::env(BUILD)/cce_engine/floorplan.odb
source flow/setup.tcl

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# cell rails and straps
# the M6 straps are the partition's supply pins, which the top reaches from its M7 straps.
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M5}
add_pdn_connect -grid core -layers {M5 M6}

# register files
# their supply pins are M4 bars across the whole macro, reached from the M5 straps that cross it.
define_pdn_grid -name banks -macro -cells fakeregfile_128x64 -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid banks -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
write_db $build/pdn.odb

# abstract for the top
source flow/abstract.tcl
write_block_abstract $build/cce_engine.lef
