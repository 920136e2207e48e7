# kit libraries of the corners in $corners, and the engine's timing views at the top
set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl
# the fast libraries lack a few arcs of XOR and half-adder cells that the slow ones have
suppress_message STA 1111
define_corners {*}$corners
foreach corner $corners {
    set suffix [dict get {slow SS typical TT fast FF} $corner]
    foreach vt {LVT RVT SLVT} {
        foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            read_liberty -corner $corner [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${suffix}_nldm_${release}.lib*]
        }
        read_liberty -corner $corner $::env(LIBERTY)/asap7sc7p5t_SEQ_${vt}_${suffix}_nldm_220123.lib
    }
    read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_128x64.lib
    read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_32x46.lib
    if {$::env(HANDOFF_LEVEL) eq "cce_top"} {
        read_liberty -corner $corner $::env(ENGINE_RESULTS)/cce_engine_$corner.lib
    }
}
