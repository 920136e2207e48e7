`timescale 1ns/1ps

module tb_sync;

  logic clock = 1'b0;

  always #2 clock = !clock;

  logic reset_n_in = 1'b0;
  logic test_mode = 1'b0;
  logic reset_early;
  logic reset;
  logic reset_span;

  cce_reset_sync u_reset_sync (.clock, .reset_n_in, .test_mode, .reset_early, .reset, .reset_span);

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

  // the pin and reset_span together must cover the reset without a gap until
  // the edge after reset releases
  logic span_needed = 1'b0;

  always @(reset_n_in or reset_span) begin
    if (span_needed && reset_n_in && !reset_span) begin
      errors++;
      $display("error at %0t: reset_n_in high and reset_span low before reset released", $time);
    end
  end

  // one reset of the given length, falling at the given time after an edge.
  // reset_span must rise at the second edge and fall at the edge after reset
  // releases.
  task automatic span_trial(input real phase, input real length);
    int   edges;
    int   release_edge;
    logic reset_seen;
    string label;
    label = $sformatf("%.1f ns reset at %.1f ns after an edge", length, phase);
    edges = 0;
    release_edge = 0;
    reset_seen = 1'b0;
    @(posedge clock);
    #(phase);
    reset_n_in = 1'b0;
    span_needed = 1'b1;
    fork
      begin
        #(length);
        reset_n_in = 1'b1;
      end
      begin
        while (edges < 40 && !(release_edge > 0 && edges > release_edge)) begin
          @(posedge clock);
          edges++;
          if (release_edge > 0 && edges > release_edge) begin
            span_needed = 1'b0;
          end
          #0.1;
          reset_seen = reset_seen || reset === 1'b1;
          if (reset_seen && reset === 1'b0 && release_edge == 0) begin
            release_edge = edges;
          end
          if (edges == 1) begin
            check(reset_span === 1'b0, $sformatf("%s: reset_span high at the first edge", label));
          end else if (release_edge == 0 || edges == release_edge) begin
            check(reset_span === 1'b1, $sformatf("%s: reset_span low at edge %0d", label, edges));
          end else begin
            check(reset_span === 1'b0, $sformatf("%s: reset_span high at edge %0d, reset released at %0d",
                                                 label, edges, release_edge));
          end
        end
      end
    join
    check(release_edge > 0, $sformatf("%s: reset never released", label));
    span_needed = 1'b0;
    repeat (2) @(posedge clock);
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

  real span_lengths[7] = '{8.0, 9.2, 10.4, 12.7, 15.1, 21.5, 40.2};

  initial begin
    int early_edges;
    int late_edges;

    // power-up with reset asserted
    repeat (4) @(posedge clock);
    #0.1;
    check(reset_early === 1'b1 && reset === 1'b1, "reset not asserted after four edges");
    check(reset_span === 1'b1, "reset_span not asserted after four edges");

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
    repeat (4) @(posedge clock);

    // reset_span over resets of two periods and longer at five phases
    foreach (span_lengths[index]) begin
      for (int step = 0; step < 5; step++) begin
        span_trial(0.3 + 0.8 * step, span_lengths[index]);
      end
    end

    // scan bypass follows the pin at once
    repeat (4) @(posedge clock);
    test_mode = 1'b1;
    #0.3;
    check(reset_early === 1'b0 && reset === 1'b0, "bypass not released with the pin high");
    check(reset_span === 1'b0, "reset_span bypass not released with the pin high");
    reset_n_in = 1'b0;
    #0.3;
    check(reset_early === 1'b1 && reset === 1'b1, "bypass did not follow the pin low");
    check(reset_span === 1'b1, "reset_span bypass did not follow the pin low");
    reset_n_in = 1'b1;
    #0.3;
    check(reset_early === 1'b0 && reset === 1'b0, "bypass did not follow the pin high");
    check(reset_span === 1'b0, "reset_span bypass did not follow the pin high");

    // test mode with the stages still set from a functional reset
    test_mode = 1'b0;
    reset_n_in = 1'b0;
    repeat (4) @(posedge clock);
    #0.7;
    test_mode = 1'b1;
    reset_n_in = 1'b1;
    #0.3;
    check(reset_span === 1'b0, "reset_span bypass high with the pin high and the stages set");
    for (int cycle = 0; cycle < 8; cycle++) begin
      @(posedge clock);
      #(0.4 + 0.45 * cycle);
      reset_n_in = cycle[0];
      #0.1;
      check(reset_span === !reset_n_in, $sformatf("reset_span bypass %b with the pin at %b", reset_span,
                                                  reset_n_in));
      @(posedge clock);
      #0.1;
      check(reset_span === !reset_n_in, $sformatf("reset_span bypass %b after an edge with the pin at %b",
                                                  reset_span, reset_n_in));
    end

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
