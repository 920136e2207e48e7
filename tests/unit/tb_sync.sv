`timescale 1ns/1ps

module tb_sync;

  logic clock = 1'b0;

  always #2 clock = !clock;

  logic reset_n_in = 1'b0;
  logic test_mode = 1'b0;
  logic reset_early;
  logic reset;

  cce_reset_sync u_reset_sync (.clock, .reset_n_in, .test_mode, .reset_early, .reset);

  logic [3:0] data_in = '0;
  logic [3:0] data_out;

  cce_sync #(.WIDTH(4)) u_sync (.clock, .reset, .data_in, .data_out);

  int errors = 0;

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      errors++;
      $display("error at %0t: %s", $time, message);
    end
  endtask

  // edges from an asynchronous change of reset_n_in until each output follows
  task automatic measure(input logic level, output int early_edges, output int late_edges);
    early_edges = -1;
    late_edges = -1;
    #0.7;
    reset_n_in = level;
    for (int edges = 1; edges <= 6; edges++) begin
      @(posedge clock);
      #0.1;
      if (early_edges < 0 && reset_early == !level) early_edges = edges;
      if (late_edges < 0 && reset == !level) late_edges = edges;
    end
  endtask

  initial begin
    int early_edges;
    int late_edges;

    // power-up with reset asserted
    repeat (4) @(posedge clock);
    #0.1;
    check(reset_early === 1'b1 && reset === 1'b1, "reset not asserted after four edges");

    // release: the early output leaves reset one edge ahead
    measure(1'b1, early_edges, late_edges);
    check(early_edges == 2 && late_edges == 3, $sformatf("release took %0d and %0d edges, expected 2 and 3", early_edges, late_edges));

    // synchronizer: two edges, cleared by reset
    @(negedge clock);
    data_in = 4'ha;
    @(posedge clock);
    #0.1;
    check(data_out == 4'h0, "synchronizer passed data after one edge");
    @(posedge clock);
    #0.1;
    check(data_out == 4'ha, "synchronizer did not pass data after two edges");

    // assertion in mid-cycle: the early output one edge ahead
    measure(1'b0, early_edges, late_edges);
    check(early_edges == 2 && late_edges == 3, $sformatf("assertion took %0d and %0d edges, expected 2 and 3", early_edges, late_edges));
    check(data_out == 4'h0, "synchronizer not cleared by reset");

    // short pulse: a low level held across one edge still reaches both outputs
    measure(1'b1, early_edges, late_edges);
    @(negedge clock);
    reset_n_in = 1'b0;
    @(negedge clock);
    reset_n_in = 1'b1;
    @(posedge clock);
    #0.1;
    check(reset_early === 1'b1, "one-cycle reset pulse not seen on the early output");
    @(posedge clock);
    #0.1;
    check(reset === 1'b1, "one-cycle reset pulse not seen on the late output");

    // scan bypass follows the pin at once
    repeat (4) @(posedge clock);
    test_mode = 1'b1;
    #0.3;
    check(reset_early === 1'b0 && reset === 1'b0, "bypass not released with the pin high");
    reset_n_in = 1'b0;
    #0.3;
    check(reset_early === 1'b1 && reset === 1'b1, "bypass did not follow the pin low");
    reset_n_in = 1'b1;
    #0.3;
    check(reset_early === 1'b0 && reset === 1'b0, "bypass did not follow the pin high");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #10000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
