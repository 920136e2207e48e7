Read-back of the handed-off constraints (engine run e6, top run t10)
====================================================================

make check-sdc-readback times each level in every mode from its handed-off SDC alone, in OpenSTA, as a chip's timing flow would read it: the kit's Liberty of the corner with the run-time copies of the sequential libraries, at the top also the engine's handed-off view of that corner, the final netlist, signoff's parasitics of that corner and build/handoff/LEVEL_MODE.sdc. Setup is read at SS and hold at FF, each as the worst slack to registers, macros and clock gates (setup, hold) and to output ports (output_setup, output_hold), and compared with the items of the same name in signoff's report.json. The check fails on a difference above 2 ps, and on a missing input, a signal-connected cell without a timing model, a warning while the parasitics or constraints are read, an unannotated net that drives a load, a session that ends early, or a figure missing on either side. The rules are in mk/readback.mk, the session in scripts/check_sdc_readback.tcl and the comparison in scripts/check_sdc_readback.py.

It ran on the kept build of release 1.0, with BUILD set to that folder and READBACK to a scratch folder, 16 sessions of one thread, four at a time, in 69 and 73 seconds on two runs:

::

    make -f mk/readback.mk -j4 check-sdc-readback BUILD=<build of e6 and t10> READBACK=<scratch>

Results
-------

The bist figures equal func's and the capture figures equal shift's at both levels, on both sides. func and bist have the same constraints, and shift and capture differ only in the value of scan_en, which moves none of the worst paths.

.. list-table:: Worst slack, read-back against signoff (ps)
   :header-rows: 1

   * - level
     - mode
     - check
     - read-back
     - signoff
     - difference
   * - cce_engine
     - func, bist
     - setup SS
     - 28.22
     - 28.26
     - -0.04
   * - cce_engine
     - func, bist
     - output_setup SS
     - 99.10
     - 99.06
     - +0.04
   * - cce_engine
     - func, bist
     - hold FF
     - 3.74
     - 3.74
     - 0.00
   * - cce_engine
     - func, bist
     - output_hold FF
     - 34.60
     - 34.11
     - +0.49
   * - cce_engine
     - shift, capture
     - setup SS
     - 3417.22
     - 3417.30
     - -0.08
   * - cce_engine
     - shift, capture
     - output_setup SS
     - 3688.10
     - 3688.10
     - 0.00
   * - cce_engine
     - shift, capture
     - hold FF
     - 3.74
     - 3.74
     - 0.00
   * - cce_engine
     - shift, capture
     - output_hold FF
     - 34.60
     - 34.11
     - +0.49
   * - cce_top
     - func, bist
     - setup SS
     - 25.45
     - 26.22
     - -0.77
   * - cce_top
     - func, bist
     - output_setup SS
     - 73.98
     - 73.21
     - +0.78
   * - cce_top
     - func, bist
     - hold FF
     - 6.08
     - 6.08
     - 0.00
   * - cce_top
     - func, bist
     - output_hold FF
     - 53.71
     - 54.81
     - -1.10
   * - cce_top
     - shift, capture
     - setup SS
     - 319.10
     - 319.10
     - 0.00
   * - cce_top
     - shift, capture
     - output_setup SS
     - 3522.98
     - 3522.20
     - +0.78
   * - cce_top
     - shift, capture
     - hold FF
     - 6.08
     - 6.08
     - 0.00
   * - cce_top
     - shift, capture
     - output_hold FF
     - 53.71
     - 54.81
     - -1.10

::

    cce_top func setup SS: read-back 25.45 ps, signoff 26.22 ps, difference -0.77 ps, within
    cce_top func output_hold FF: read-back 53.71 ps, signoff 54.81 ps, difference -1.10 ps, within
    PASS check-sdc-readback: 32 pairs within 2 ps of signoff

signoff gives its slack in ns to five significant digits, so the scan modes' setup figures carry up to 0.05 ps of rounding. The hand-off netlist, the flow's final netlist and signoff's exported netlist give the same figures in func at both levels.

.. list-table:: func setup at SS before and after (ps)
   :header-rows: 1

   * - runs
     - engine read-back
     - engine signoff
     - top read-back
     - top signoff
   * - e2, t5
     - 10.5
     - 10.5
     - 20.0
     - 22.6
   * - e6, t10
     - 28.22
     - 28.26
     - 25.45
     - 26.22

Cause of the differences
------------------------

The hand-off's constraints are written in one session that holds the slow and fast corners together, so each port budget counts from one reference register, the one nearest the mean clock arrival at both corners. signoff sources flow/LEVEL.sdc once a corner and takes the register nearest that corner's mean. After the units are converted, each handed-off file matches signoff's effective SDC of that mode and corner line for line, except for the reference pins and a repeat of the register files' derate, which the two-corner session writes once for each corner.

The top's worst func setup path, dst_ready to the enable of clock gate _26886_, reads the same in both sessions from the port onwards: arrival 1334.49 ps at the enable, the capture clock at 1447.99 ps, uncertainty 30 ps and setup 58.05 ps. Only the input delay's start moves. It counts from the late arrival at u_collector.u_buffer.storage[7][82]$_DFFE_PP_/CLK in the hand-off and at dist_in_data[5]$_DFF_P_/CLK in signoff, which are 0.77 ps apart. Every other difference in the table is the arrival difference of the reference registers at that corner, late for setup and early for hold:

.. list-table:: Reference registers of core_clk (ps)
   :header-rows: 1

   * - level, corner
     - hand-off register
     - its arrival
     - signoff's register
     - its arrival
   * - cce_engine SS, late
     - u_decoder.stage_index[39]
     - 315.93
     - u_decoder.stage_literal[4]
     - 315.89
   * - cce_engine FF, early
     - u_decoder.stage_index[39]
     - 159.01
     - u_control.entry_size[59]
     - 159.50
   * - cce_top SS, late
     - u_collector.u_buffer.storage[7][82]
     - 508.15
     - dist_in_data[5]
     - 507.37
   * - cce_top FF, early
     - u_collector.u_buffer.storage[7][82]
     - 268.68
     - u_collector.u_buffer.storage[9][33]
     - 267.58

mgmt_clk's reference at the top (u_mgmt_reset.stage_three in the hand-off, u_regs.status_seen[0] in signoff) differs by 1.0 to 1.2 ps, and none of its paths is the worst. Reading signoff's own effective SDC of func for each corner in the same session, with the same netlist, parasitics, libraries and engine view, gives signoff's figures to the last digit that signoff prints (28.259, 99.058, 3.736, 34.111, 26.223, 73.208, 6.079 and 54.807 ps). Clocks, latency, derates, parasitics and the engine view's arcs are therefore read alike, and the reference register is the whole difference. It is inherent in one file serving both corners, and the 2 ps limit holds it: the hand-off's registers lie within 1.4 ps of signoff's at both levels, corners and clocks.

The inputs of e2 and t5 were not at hand, so the 2.6 ps seen on t5 was not traced. On t10 the top's func setup differs by 0.77 ps.

Failing case
------------

make check-sdc-readback-case shortens core_clk in the engine's func constraints by 10 ps (tests/cases/sdc_readback/shorten_period.py, applied at run time to the handed-off file) and passes only when the check fails on the setup figure:

::

    cce_engine func setup SS: read-back 18.22 ps, signoff 28.26 ps, difference -10.04 ps, over the limit
    FAIL cce_engine func setup SS: read-back differs from signoff by -10.04 ps
    cce_engine func output_setup SS: read-back 89.10 ps, signoff 99.06 ps, difference -9.96 ps, over the limit
    FAIL cce_engine func output_setup SS: read-back differs from signoff by -9.96 ps
    cce_engine func hold FF: read-back 3.74 ps, signoff 3.74 ps, difference +0.00 ps, within
    cce_engine func output_hold FF: read-back 34.60 ps, signoff 34.11 ps, difference +0.49 ps, within
    FAIL check-sdc-readback: 2 failed, 4 pairs compared
    PASS check-sdc-readback-case: the check fails on the shortened clock

The check was also seen to fail on a missing SDC, on an empty netlist, on a reference pin misspelt in one set_input_delay, and on a report item without a figure.

Not checked
-----------

Only the worst slack of each check is compared, so a constraint that moves paths other than the worst goes unseen. Setup at FF, hold at SS, the typical corner, recovery and removal, pulse width and minimum period were not compared. The check has not run inside make signoff.

Release 1.1: make own-checks ran the check on engine run e8 and top run t13, with signoff's extraction of their first whole runs, at b1081a3: all 32 pairs within 1.53 ps of signoff's slack (the largest, 1.53 ps, in the engine at its output setup and its scan-mode setup at SS; the top within 1.28 ps), and make check-sdc-readback-case failed on its shortened clock by -10.00 and -11.54 ps as it should (runs/release_1_1/own_checks_t13.txt).
