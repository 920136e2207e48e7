`timescale 1ns/1ps

module regs_tb;

  logic mgmt_clk = 1'b0;
  logic core_clk = 1'b0;
  logic mgmt_rst_n = 1'b0;
  logic core_rst_n = 1'b0;

  always #2.0 mgmt_clk = !mgmt_clk;

  // the core period is 1.111 ns unless a run sets another, in which case the
  // latency bounds, which hold at 1.111 ns, are not checked
  real core_half_period;
  int  core_period_ps;
  int  core_offset_ps;
  logic check_bounds;

  initial begin
    if ($value$plusargs("core_period_ps=%d", core_period_ps)) begin
      core_half_period = core_period_ps / 2000.0;
      check_bounds = 1'b0;
    end else begin
      core_half_period = 0.5555;
      check_bounds = 1'b1;
    end
    if (!$value$plusargs("core_offset_ps=%d", core_offset_ps)) begin
      core_offset_ps = 370;
    end
    #(core_offset_ps / 1000.0);
    forever #(core_half_period) core_clk = !core_clk;
  end

  // resets as the top has them
  logic core_reset;
  logic core_reset_early;
  logic mgmt_reset;
  logic mgmt_reset_early;
  logic mgmt_reset_core;

  cce_reset_sync u_core_reset (
    .clock(core_clk),
    .reset_n_in(core_rst_n),
    .test_mode(1'b0),
    .reset_early(core_reset_early),
    .reset(core_reset)
  );

  cce_reset_sync u_mgmt_reset (
    .clock(mgmt_clk),
    .reset_n_in(mgmt_rst_n),
    .test_mode(1'b0),
    .reset_early(mgmt_reset_early),
    .reset(mgmt_reset)
  );

  cce_reset_sync u_mgmt_reset_core (
    .clock(core_clk),
    .reset_n_in(mgmt_rst_n && !mgmt_reset_early),
    .test_mode(1'b0),
    .reset_early(),
    .reset(mgmt_reset_core)
  );

  // core registers: a counter that moves, and fixed values
  logic [31:0] done_count;
  logic [17:0] fail_low;
  logic [18:0] fail_high;
  logic [5:0]  in_flight;
  logic [15:0] error_count;
  logic [3:0]  status;
  logic        bist_request;
  int          bist_requests;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      done_count <= '0;
      bist_requests <= 0;
    end else begin
      done_count <= done_count + 32'(($urandom % 8) == 0);
      if (bist_request) begin
        bist_requests <= bist_requests + 1;
      end
    end
  end

  assign fail_low = core_reset ? '0 : 18'h2A5C3;
  assign fail_high = core_reset ? '0 : 19'h51B6E;
  assign in_flight = core_reset ? '0 : 6'd27;
  assign error_count = core_reset ? '0 : 16'hBEEF;
  assign status = core_reset ? '0 : 4'b1010;

  // device
  logic        reg_req;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        cross_req;
  logic        cross_write;
  logic [2:0]  cross_index;
  logic        cross_data;
  logic        cross_ack;
  logic [31:0] cross_rdata;

  cce_regs u_regs (
    .clock(mgmt_clk),
    .reset(mgmt_reset),
    .reset_early(mgmt_reset_early),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .core_in_reset(core_reset),
    .core_status(status),
    .cross_req(cross_req),
    .cross_write(cross_write),
    .cross_index(cross_index),
    .cross_data(cross_data),
    .cross_ack(cross_ack),
    .cross_rdata(cross_rdata)
  );

  cce_reg_cdc u_reg_cdc (
    .clock(core_clk),
    .reset(mgmt_reset_core),
    .core_reset(core_reset),
    .cross_req(cross_req),
    .cross_write(cross_write),
    .cross_index(cross_index),
    .cross_data(cross_data),
    .cross_ack(cross_ack),
    .cross_rdata(cross_rdata),
    .bist_fail_low(fail_low),
    .bist_fail_high(fail_high),
    .done_count(done_count),
    .in_flight(in_flight),
    .error_count(error_count),
    .bist_request(bist_request)
  );

  int errors;
  int accesses;

  task automatic fail(input string text);
    errors++;
    if (errors <= 10) begin
      $display("regs_tb: %0t: %s", $time, text);
    end
  endtask

  // the acknowledge only rises on a request and holds until the request falls.
  // a master that drops its request as mgmt_rst_n falls can still get one
  // acknowledge at the next edge, because the port took the request at the
  // last edge before the fall, so that one is allowed.
  logic        ack_before;
  logic        req_before;
  logic        req_earlier = 1'b0;
  logic        rst_n_before = 1'b0;
  logic        rst_n_earlier = 1'b0;
  int          ack_rises = 0;
  logic [31:0] ack_rdata;

  always @(posedge mgmt_clk) begin
    if (reg_ack && !ack_before) begin
      ack_rises++;
      ack_rdata = reg_rdata;
      if (!req_before && !(req_earlier && rst_n_earlier && !rst_n_before)) begin
        fail("acknowledge without a request");
      end
    end
    if (ack_before && !reg_ack && req_before && mgmt_rst_n) begin
      fail("acknowledge fell while the request was high");
    end
    ack_before = reg_ack;
    req_earlier = req_before;
    req_before = reg_req;
    rst_n_earlier = rst_n_before;
    rst_n_before = mgmt_rst_n;
  end

  // the acknowledge is low from the fourth edge after mgmt_rst_n falls until
  // the fourth edge after it rises
  int   edges_after_fall = 0;
  int   edges_after_rise = 0;
  logic rst_n_last = 1'b0;

  always @(posedge mgmt_clk) begin
    if (!mgmt_rst_n && rst_n_last) begin
      edges_after_fall = 1;
      edges_after_rise = 0;
    end else if (edges_after_fall > 0) begin
      edges_after_fall++;
      if (mgmt_rst_n) begin
        edges_after_rise++;
      end
      if (edges_after_rise >= 4) begin
        edges_after_fall = 0;
      end
    end
    rst_n_last = mgmt_rst_n;
    if (reg_ack && edges_after_fall >= 4) begin
      fail($sformatf("acknowledge high at edge %0d after mgmt_rst_n fell", edges_after_fall));
    end
  end

  // one access; returns the mgmt cycles from request to acknowledge, or -1
  task automatic access(input logic write, input logic [7:0] address, input logic [31:0] data,
                        output logic [31:0] result, output int cycles);
    cycles = 0;
    @(negedge mgmt_clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    while (!reg_ack && cycles < 2000) begin
      @(negedge mgmt_clk);
      cycles++;
    end
    result = reg_rdata;
    if (cycles >= 2000) begin
      cycles = -1;
    end
    reg_req = 1'b0;
    while (reg_ack) begin
      @(negedge mgmt_clk);
    end
    accesses++;
  endtask

  // bist requests of one trial, split at the management reset reaching the
  // core half
  logic core_half_reset = 1'b0;
  int   early_requests = 0;
  int   late_requests = 0;

  always @(posedge core_clk) begin
    if (bist_request) begin
      if (core_half_reset) begin
        late_requests++;
      end else begin
        early_requests++;
      end
    end
    if (mgmt_reset_core) begin
      core_half_reset = 1'b1;
    end
  end

  int mgmt_cycles;

  always @(posedge mgmt_clk) begin
    mgmt_cycles++;
  end

  realtime core_edge_time;
  realtime core_period_seen;

  always @(posedge core_clk) begin
    core_period_seen = $realtime - core_edge_time;
    core_edge_time = $realtime;
  end

  // fifth of the core period in which the next mgmt_clk rising edge falls,
  // called at a falling edge
  function automatic int next_edge_phase();
    realtime since;
    since = $realtime + 2.0 - core_edge_time;
    since = since - core_period_seen * $floor(since / core_period_seen);
    return int'($floor(5.0 * since / core_period_seen));
  endfunction

  // an access cut by a two-cycle management reset right after the given edge
  // of it, then optionally the next access raised as the reset ends. phase
  // sets where core_clk stands at the edge that takes the request, and offset
  // moves the reset within its cycle, so both crossings meet every core phase.
  task automatic reset_in_crossing(input logic abort_write, input int edge_count,
                                   input int phase, input real offset,
                                   input logic next_access, input logic next_write,
                                   output logic failed);
    string       label;
    logic        acknowledged;
    logic [31:0] value;
    logic [31:0] low;
    logic [31:0] high;
    int          cycles;
    int          reset_end;
    int          rises_before;
    logic        aborted_done;
    int          errors_before;
    errors_before = errors;
    label = abort_write ? "CONTROL write" : "ERROR_COUNT read";
    label = $sformatf("%s cut after edge %0d (phase %0d, offset %.3f)", label, edge_count, phase,
                      offset);

    // aborted access
    @(negedge mgmt_clk);
    for (int wait_cycles = 0; wait_cycles < 100 && next_edge_phase() != phase; wait_cycles++) begin
      @(negedge mgmt_clk);
    end
    core_half_reset = 1'b0;
    early_requests = 0;
    late_requests = 0;
    rises_before = ack_rises;
    reg_req = 1'b1;
    reg_write = abort_write;
    reg_addr = abort_write ? 8'h08 : 8'h1C;
    reg_wdata = 32'h1;

    // two-cycle reset
    repeat (edge_count) @(posedge mgmt_clk);
    #(offset);
    mgmt_rst_n = 1'b0;
    reg_req = 1'b0;
    repeat (2) @(posedge mgmt_clk);
    acknowledged = reg_ack;
    #(offset);
    mgmt_rst_n = 1'b1;
    reset_end = mgmt_cycles;
    aborted_done = ack_rises != rises_before;
    if (aborted_done && !abort_write && ack_rdata != 32'h0000_BEEF) begin
      fail($sformatf("%s: acknowledged with %h", label, ack_rdata));
    end

    // next access, raised in the cycle the reset ends unless the aborted
    // access was still acknowledged at the last edge
    if (next_access) begin
      while (acknowledged) begin
        @(posedge mgmt_clk);
        acknowledged = reg_ack;
        #(offset);
      end
      low = done_count;
      reg_req = 1'b1;
      reg_write = next_write;
      reg_addr = next_write ? 8'h08 : 8'h14;
      reg_wdata = 32'h1;
      cycles = 0;
      do begin
        @(negedge mgmt_clk);
        cycles++;
      end while (!reg_ack && cycles < 200);
      value = reg_rdata;
      high = done_count;
      reg_req = 1'b0;
      while (reg_ack) begin
        @(negedge mgmt_clk);
      end
      accesses++;
      if (cycles >= 200) begin
        fail($sformatf("%s: next access never acknowledged", label));
      end else if (!next_write && (value < low || value > high)) begin
        fail($sformatf("%s: DONE_COUNT read gave %h, outside %h to %h", label, value, low, high));
      end
    end

    // bist requests up to 60 cycles after the reset
    while (mgmt_cycles < reset_end + 60) begin
      @(negedge mgmt_clk);
    end
    if (early_requests > (abort_write ? 1 : 0)) begin
      fail($sformatf("%s: %0d BIST requests before the reset reached the core half", label,
                     early_requests));
    end
    if (abort_write && aborted_done && early_requests != 1) begin
      fail($sformatf("%s: acknowledged without its BIST request", label));
    end
    if (late_requests != (next_access && next_write ? 1 : 0)) begin
      fail($sformatf("%s: %0d BIST requests after the reset reached the core half, expected %0d",
                     label, late_requests, next_access && next_write ? 1 : 0));
    end
    failed = errors != errors_before;
  endtask

  function automatic logic [31:0] expected_fixed(input logic [7:0] address, input logic in_reset);
    case (address)
      8'h00: return 32'h4343_4501;
      8'h04: return in_reset ? 32'h1 : {27'b0, 4'b1010, 1'b0};
      8'h08: return 32'h0;
      8'h0C: return {14'b0, 18'h2A5C3};
      8'h10: return {13'b0, 19'h51B6E};
      8'h18: return 32'd27;
      8'h1C: return 32'h0000_BEEF;
      default: return 32'h0;
    endcase
  endfunction

  task automatic check_read(input logic [7:0] address, input int bound);
    logic [31:0] value;
    logic [31:0] low;
    int cycles;
    low = done_count;
    access(1'b0, address, 32'h0, value, cycles);
    if (cycles < 0) begin
      fail($sformatf("read of %h never acknowledged", address));
    end else if (check_bounds && cycles > bound) begin
      fail($sformatf("read of %h took %0d cycles, bound %0d", address, cycles, bound));
    end
    if (address == 8'h14) begin
      if (value < low || value > done_count) begin
        fail($sformatf("DONE_COUNT %0d outside %0d to %0d", value, low, done_count));
      end
    end else if (value != expected_fixed(address, 1'b0)) begin
      fail($sformatf("read of %h gave %h, expected %h", address, value,
                     expected_fixed(address, 1'b0)));
    end
  endtask

  initial begin
    logic [31:0] value;
    int cycles;
    int requests_before;
    logic [7:0] address;
    logic failed;
    int crossing_cases;
    int crossing_failures;
    int abort_cases;
    int abort_failures;
    errors = 0;
    accesses = 0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    ack_before = 1'b0;
    req_before = 1'b0;
    #50;
    mgmt_rst_n = 1'b1;
    core_rst_n = 1'b1;
    #50;

    // every address, aligned or not, while the core runs
    for (int round = 0; round < 3; round++) begin
      for (int index = 0; index < 64; index++) begin
        address = 8'(index * 4 + (round == 2 ? 1 : 0));
        if (address <= 8'h04 || address > 8'h1C || address[1:0] != 2'b00) begin
          check_read(address, 4);
        end else begin
          check_read(address, 12);
        end
      end
    end

    // writes: only CONTROL bit 0 starts a request, once per write
    requests_before = bist_requests;
    access(1'b1, 8'h08, 32'h1, value, cycles);
    access(1'b1, 8'h08, 32'h2, value, cycles);
    access(1'b1, 8'h0C, 32'h1, value, cycles);
    access(1'b1, 8'h00, 32'h1, value, cycles);
    access(1'b1, 8'h09, 32'h1, value, cycles);
    access(1'b1, 8'h08, 32'hFFFF_FFFF, value, cycles);
    repeat (4) @(posedge mgmt_clk);
    if (bist_requests != requests_before + 2) begin
      fail($sformatf("%0d BIST requests from two writes", bist_requests - requests_before));
    end
    check_read(8'h0C, 12);

    // a core reset held across a read: STATUS shows it, the read waits and
    // returns the value after the reset
    @(negedge mgmt_clk);
    core_rst_n = 1'b0;
    repeat (6) @(negedge mgmt_clk);
    access(1'b0, 8'h04, 32'h0, value, cycles);
    if (value != 32'h1 || (check_bounds && cycles > 4)) begin
      fail($sformatf("STATUS %h in %0d cycles during a core reset", value, cycles));
    end
    fork
      begin
        access(1'b0, 8'h0C, 32'h0, value, cycles);
      end
      begin
        repeat (40) @(negedge mgmt_clk);
        if (reg_ack) begin
          fail("core read acknowledged during the core reset");
        end
        core_rst_n = 1'b1;
      end
    join
    if (value != {14'b0, 18'h2A5C3}) begin
      fail($sformatf("read after the core reset gave %h", value));
    end

    // a write during a core reset takes effect after it
    requests_before = bist_requests;
    @(negedge mgmt_clk);
    core_rst_n = 1'b0;
    repeat (6) @(negedge mgmt_clk);
    fork
      begin
        access(1'b1, 8'h08, 32'h1, value, cycles);
      end
      begin
        repeat (30) @(negedge mgmt_clk);
        core_rst_n = 1'b1;
      end
    join
    repeat (4) @(posedge mgmt_clk);
    if (bist_requests != 1) begin
      fail($sformatf("%0d BIST requests after a write during the core reset", bist_requests));
    end

    // core reset edges at every phase of a stream of reads
    for (int trial = 0; trial < 40; trial++) begin
      fork
        begin
          for (int index = 0; index < 6; index++) begin
            access(1'b0, 8'h18, 32'h0, value, cycles);
            if (cycles < 0 || value != 32'd27) begin
              fail($sformatf("IN_FLIGHT %h in %0d cycles around a core reset", value, cycles));
            end
          end
        end
        begin
          #(3.0 + trial * 1.37);
          core_rst_n = 1'b0;
          #(1.0 + (trial % 7) * 2.9);
          core_rst_n = 1'b1;
        end
      join
    end

    // a management reset in mid-access aborts it, the next access works and
    // the core keeps counting
    for (int trial = 0; trial < 20; trial++) begin
      logic [31:0] count_before;
      count_before = done_count;
      fork
        begin
          @(negedge mgmt_clk);
          reg_req = 1'b1;
          reg_write = 1'b0;
          reg_addr = 8'h14;
          repeat (1 + trial % 9) @(negedge mgmt_clk);
          mgmt_rst_n = 1'b0;
          repeat (6) @(negedge mgmt_clk);
          if (reg_ack) begin
            fail("acknowledge high during a management reset");
          end
          reg_req = 1'b0;
          mgmt_rst_n = 1'b1;
          repeat (8) @(negedge mgmt_clk);
        end
      join
      if (done_count < count_before) begin
        fail("core state lost in a management reset");
      end
      check_read(8'h1C, 12);
      check_read(8'h00, 4);
    end

    // a two-cycle management reset at every cycle of a core read's and of a
    // CONTROL write's crossing, with the next access raised as it ends
    crossing_cases = 0;
    crossing_failures = 0;
    for (int abort_write = 0; abort_write < 2; abort_write++) begin
      for (int edge_count = 1; edge_count <= 7; edge_count++) begin
        for (int phase = 0; phase < 5; phase++) begin
          for (int step = 0; step < 4; step++) begin
            for (int next_write = 0; next_write < 2; next_write++) begin
              reset_in_crossing(abort_write[0], edge_count, phase, 0.1 + step * 0.278, 1'b1,
                                next_write[0], failed);
              crossing_cases++;
              crossing_failures += int'(failed);
            end
          end
        end
      end
    end
    $display("regs_tb: next access after a reset in a crossing: %0d of %0d cases failed",
             crossing_failures, crossing_cases);

    // an aborted CONTROL write and no later access
    abort_cases = 0;
    abort_failures = 0;
    for (int edge_count = 1; edge_count <= 7; edge_count++) begin
      for (int phase = 0; phase < 5; phase++) begin
        for (int step = 0; step < 4; step++) begin
          reset_in_crossing(1'b1, edge_count, phase, 0.1 + step * 0.278, 1'b0, 1'b0, failed);
          abort_cases++;
          abort_failures += int'(failed);
        end
      end
    end
    $display("regs_tb: aborted CONTROL write alone: %0d of %0d cases failed",
             abort_failures, abort_cases);

    $display("regs_tb: %0d accesses, %0d errors", accesses, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

  initial begin
    #2_000_000;
    $display("regs_tb: watchdog");
    $display("FAIL");
    $finish;
  end

endmodule
