set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
set scan_mode [expr {$mode in {shift capture}}]

# clocks
if {$scan_mode} {
    create_clock -name core_clk -period 5000 [get_ports core_clk]
    create_clock -name mgmt_clk -period 5000 [get_ports mgmt_clk]
} else {
    create_clock -name core_clk -period 1111 [get_ports core_clk]
    create_clock -name mgmt_clk -period 4000 [get_ports mgmt_clk]
}
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# mode pins
# func and bist share these constraints. The BIST select is a register in the sequencer and in each engine, so
# both inputs of every wrapper multiplexer are timed at the core period, which each mode needs anyway.
switch $mode {
    func - bist {
        # scan and test logic is held idle in the functional modes
        set_case_analysis 0 [get_ports scan_en]
        set_case_analysis 0 [get_ports test_mode]
    }
    shift {
        # chains shift through the scan multiplexers
        set_case_analysis 1 [get_ports scan_en]
        set_case_analysis 1 [get_ports test_mode]
    }
    capture {
        # chains capture functional data under test control
        set_case_analysis 0 [get_ports scan_en]
        set_case_analysis 1 [get_ports test_mode]
    }
    flow {
        # the flow leaves the mode pins free so that shift paths get hold repair. They change only in the scan
        # modes, whose period is 5 ns, so their paths get four core periods here.
        set_multicycle_path 4 -setup -from [get_ports {scan_en test_mode}]
        set_multicycle_path 3 -hold -from [get_ports {scan_en test_mode}]
        # their paths to the management registers would take the 1 ns crossing bound below, which outranks the
        # multicycle path and which the scan modes never apply to them.
        set_false_path -setup -from [get_ports {scan_en test_mode}] -to [get_clocks mgmt_clk]
    }
}

# drivers and loads
# timing views are written without drivers, which would count into every arc.
if {![info exists ::env(TIMING_VIEW)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {core_clk core_rst_n mgmt_clk mgmt_rst_n}]
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {desc_valid desc_data* src_valid src_data* dst_ready size_ready}]
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {test_mode scan_en scan_in*}]
}
set_load 10 [get_ports {desc_ready src_ready dst_valid dst_addr* dst_data* dst_strb* size_valid size_data* done_count*}]
set_load 10 [get_ports {reg_ack reg_rdata*}]
set_load 10 [get_ports scan_out*]

# variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the register files have a typical view only. The engines' own are in the design only when it is timed flat.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_32x46]
if {[llength [get_cells -quiet -hierarchical -filter "ref_name == fakeregfile_128x64"]]} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
}

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
# A session that times the engines flat holds their registers too, which the mean would then count; such a session
# gives a procedure of its own that counts the top's registers alone, as the top's sign-off does with the engines
# as hardened blocks, so that both judge the same budgets.
if {[info commands ::top_port_reference] ne ""} {
    set core [::top_port_reference core_clk]
    set mgmt [::top_port_reference mgmt_clk]
} else {
    set core [at_mean_arrival core_clk]
    set mgmt [at_mean_arrival mgmt_clk]
}
if {$scan_mode} {
    set south_in 1000
    set north_out 1000
    set register_port 1000
} else {
    set south_in 500
    set north_out 560
    set register_port 1600
}

# south and north ports
set inputs [get_ports {desc_valid desc_data* src_valid src_data* dst_ready size_ready}]
set outputs [get_ports {desc_ready src_ready dst_valid dst_addr* dst_data* dst_strb* size_valid size_data* done_count*}]
set_input_delay {*}$core -max $south_in $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max $north_out $outputs
set_output_delay {*}$core -min 0 $outputs

# register port
set inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$mgmt -max $register_port $inputs
set_input_delay {*}$mgmt -min 0 $inputs
set_output_delay {*}$mgmt -max $register_port $outputs
set_output_delay {*}$mgmt -min 0 $outputs

# test pins
# the last chain holds the mgmt_clk registers and every other chain is on core_clk
set last [expr {[llength [get_ports scan_in*]] - 1}]
proc scan_ports {pattern clock last} {
    set found {}
    foreach port [get_ports $pattern] {
        if {([get_name $port] in [list "scan_in\[$last\]" "scan_out\[$last\]"]) == ($clock eq "mgmt_clk")} {
            lappend found $port
        }
    }
    return $found
}
set inputs [concat [get_ports {test_mode scan_en}] [scan_ports scan_in* core_clk $last]]
set outputs [scan_ports scan_out* core_clk $last]
set_input_delay {*}$core -max $south_in $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max $north_out $outputs
set_output_delay {*}$core -min 0 $outputs
set inputs [scan_ports scan_in* mgmt_clk $last]
set outputs [scan_ports scan_out* mgmt_clk $last]
set_input_delay {*}$mgmt -max $south_in $inputs
set_input_delay {*}$mgmt -min 0 $inputs
set_output_delay {*}$mgmt -max $north_out $outputs
set_output_delay {*}$mgmt -min 0 $outputs

# reset inputs
# both resets are asynchronous. In the functional modes each reaches only the first stages of its synchronizers,
# and in the scan modes test_mode passes it to the registers under the tester's control. Only the wire is bounded.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n mgmt_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n mgmt_rst_n}]

# core and management crossings
# In the functional modes mgmt_clk and core_clk are asynchronous. The register request and acknowledge cross through
# two-flip-flop synchronizers and the data beside them is held while they are up, so only the wire delay is bounded.
# In the scan modes one tester clock pulses both, so they are timed as one clock. The flow keeps the functional
# bound and checks hold from the common edge of the scan modes, where mgmt_clk's shorter tree launches the crossing
# data well ahead of core_clk's capture.
switch $mode {
    func - bist {
        set_max_delay 1000 -ignore_clock_latency -from [get_clocks mgmt_clk] -to [get_clocks core_clk]
        set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks mgmt_clk]
        set_false_path -hold -from [get_clocks mgmt_clk] -to [get_clocks core_clk]
        set_false_path -hold -from [get_clocks core_clk] -to [get_clocks mgmt_clk]
    }
    flow {
        set_max_delay 1000 -ignore_clock_latency -from [get_clocks mgmt_clk] -to [get_clocks core_clk]
        set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks mgmt_clk]
        set_min_delay 0 -from [get_clocks mgmt_clk] -to [get_clocks core_clk]
        set_min_delay 0 -from [get_clocks core_clk] -to [get_clocks mgmt_clk]
    }
}
