set platform $::env(FLOW_HOME)/platforms/asap7
set design $::env(DESIGN)
set build $::env(BUILD)/$design
if {![info exists ::env(THREADS)]} {
    error "THREADS is not set: the stages run at the thread count that make pins"
}
set_thread_count $::env(THREADS)
source $platform/liberty_suppressions.tcl
# the fast libraries lack a few arcs of XOR and half-adder cells that the slow ones have
suppress_message STA 1111

# corners
# the register files have a typical view only, which serves every corner under the SDC's derate. A timing view
# is written in a session of its own corner.
set corners {slow fast}
if {[info exists ::env(CORNER)]} {
    set corners $::env(CORNER)
}
define_corners {*}$corners
foreach corner $corners {
    set suffix [dict get {slow SS typical TT fast FF} $corner]
    foreach vt {LVT RVT SLVT} {
        foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            read_liberty -corner $corner [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${suffix}_nldm_${release}.lib*]
        }
        read_liberty -corner $corner $::env(BUILD)/liberty/asap7sc7p5t_SEQ_${vt}_${suffix}_nldm_220123.lib
    }
    read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_128x64.lib
    read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_32x46.lib
    if {$design eq "cce_top" && [file exists $::env(BUILD)/cce_engine/cce_engine_$corner.lib]} {
        read_liberty -corner $corner $::env(BUILD)/cce_engine/cce_engine_$corner.lib
    }
}

# design
if {[file extension $input] eq ".v"} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $platform/lef/fakeregfile_128x64.lef
    read_lef $platform/lef/fakeregfile_32x46.lef
    if {$design eq "cce_top"} {
        read_lef $::env(BUILD)/cce_engine/cce_engine.lef
    }
    read_verilog $input
    link_design $design
} else {
    read_db $input
}
read_sdc flow/$design.sdc

# wire estimates
# clock nets are estimated on M5, where the tree is routed, instead of the platform's 51 ohm/um average.
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# hold repair
source flow/hold_repair.tcl
