set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
set scan_mode [expr {$mode in {shift capture}}]

# clock
if {$scan_mode} {
    create_clock -name core_clk -period 5000 [get_ports core_clk]
} else {
    create_clock -name core_clk -period 1111 [get_ports core_clk]
}
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# mode pins
# func and bist share these constraints. The wrapper multiplexers take their select from a register behind
# bist_mode, so both of their inputs are timed at the core period, which each mode needs anyway.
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
    }
}

# drivers and loads
set resets [get_ports {ctl_reset ctl_reset_early}]
set inputs [get_ports {ctl_start_valid ctl_start_mode ctl_start_length* in_valid in_data* out_ready bist_mode bist_start scan_en test_mode scan_in*}]
set outputs [get_ports {ctl_start_ready ctl_idle in_ready out_valid out_data* out_count* out_last out_error bist_done bist_fail* scan_out*}]
# timing views of the partition are written without drivers or loads. write_timing_model counts a driver into
# every arc, and it keeps the load in the clock-to-output arrival while it takes the load off the table, so the
# top's own wire would be counted twice.
if {![info exists ::env(TIMING_VIEW)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports core_clk]
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $resets
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $inputs
    set_load 10 $outputs
}

# variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the register files have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# partition budgets from the mean clock arrival
# every port is registered on both sides of the partition edge. The top's spine stages drive up to 160 um of
# wire, so the outside gets most of the period. The synchronous resets fan out to every register in here and
# get more of it inside.
source /opt/signoff/sdc.tcl
# a timing view's session measures its check arcs against port delays from the clock's edge, which no derate moves
if {[info exists ::env(TIMING_VIEW)]} {
    set core {-clock core_clk}
} else {
    set core [at_mean_arrival core_clk]
}
if {$scan_mode} {
    set reset_in 1000
    set port_in 1000
    set port_out 1000
} else {
    set reset_in 500
    set port_in 700
    set port_out 700
}

set_input_delay {*}$core -max $reset_in $resets
set_input_delay {*}$core -min 0 $resets
set_input_delay {*}$core -max $port_in $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max $port_out $outputs
set_output_delay {*}$core -min 0 $outputs
