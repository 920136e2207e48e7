set ::env(TIMING_VIEW) 1
set ::clock_tree_built 1
set input $::env(BUILD)/$::env(DESIGN)/final.odb
source flow/setup.tcl

# parasitics
# the port budgets count from the mean clock arrival, so the SDC is read again once the wires are extracted.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$design.spef
read_spef $build/$design.spef
read_sdc flow/$design.sdc

# timing view of this corner
set corner $::env(CORNER)
write_timing_model -scene $corner -library_name ${design}_$corner -cell_name $design $build/${design}_$corner.lib

# the kit has one set of extraction rules, so the netlist, SPEF and abstract come with the typical corner
if {$corner eq "typical"} {
    write_verilog $build/$design.v
    if {$design ne "cce_engine"} {
        source flow/abstract.tcl
        write_block_abstract $build/$design.lef
    }
}
