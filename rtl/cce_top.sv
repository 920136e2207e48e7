module cce_top (
  input  logic                             core_clk,
  input  logic                             core_rst_n,
  input  logic                             mgmt_clk,
  input  logic                             mgmt_rst_n,

  input  logic                             desc_valid,
  output logic                             desc_ready,
  input  logic [63:0]                      desc_data,
  input  logic                             src_valid,
  output logic                             src_ready,
  input  logic [127:0]                     src_data,

  output logic                             dst_valid,
  input  logic                             dst_ready,
  output logic [43:0]                      dst_addr,
  output logic [127:0]                     dst_data,
  output logic [15:0]                      dst_strb,
  output logic                             size_valid,
  input  logic                             size_ready,
  output logic [63:0]                      size_data,
  output logic [31:0]                      done_count,

  input  logic                             reg_req,
  input  logic                             reg_write,
  input  logic [7:0]                       reg_addr,
  input  logic [31:0]                      reg_wdata,
  output logic                             reg_ack,
  output logic [31:0]                      reg_rdata,

  input  logic                             test_mode,
  input  logic                             scan_en,
  input  logic [cce_pkg::SCAN_CHAINS-1:0]  scan_in,
  output logic [cce_pkg::SCAN_CHAINS-1:0]  scan_out
);

  localparam int ENGINE_CHAINS = cce_pkg::ENGINE_CHAINS;

  // resets
  logic core_reset;
  logic core_reset_early;
  logic mgmt_reset;
  logic mgmt_reset_early;
  logic mgmt_reset_core;

  cce_reset_sync u_core_reset (
    .clock(core_clk),
    .reset_n_in(core_rst_n),
    .test_mode(test_mode),
    .reset_early(core_reset_early),
    .reset(core_reset)
  );

  cce_reset_sync u_mgmt_reset (
    .clock(mgmt_clk),
    .reset_n_in(mgmt_rst_n),
    .test_mode(test_mode),
    .reset_early(mgmt_reset_early),
    .reset(mgmt_reset)
  );

  // the core side of the register crossing enters reset with mgmt_rst_n and
  // stays there until the management side has withdrawn an aborted request.
  // The early reset rises before the pin of a two-cycle reset releases and
  // falls no earlier than the edge that clears the request.
  cce_reset_sync u_mgmt_reset_core (
    .clock(core_clk),
    .reset_n_in(mgmt_rst_n && !mgmt_reset_early),
    .test_mode(test_mode),
    .reset_early(),
    .reset(mgmt_reset_core)
  );

  // south ports
  logic         bist_hold;
  logic         source_valid;
  logic [127:0] source_data;
  logic         source_pop;
  logic         source_empty;

  cce_stream_input #(
    .WIDTH(128)
  ) u_source_port (
    .clock(core_clk),
    .reset_early(core_reset_early),
    .pin_valid(src_valid),
    .pin_ready(src_ready),
    .pin_data(src_data),
    .hold(bist_hold),
    .head_valid(source_valid),
    .head_data(source_data),
    .head_pop(source_pop),
    .empty(source_empty)
  );

  logic        record_taken;
  logic [5:0]  in_flight;
  logic        descriptors_empty;
  logic        table_write;
  logic [4:0]  table_write_address;
  logic [45:0] table_write_data;
  logic [5:0]  table_count;
  logic        queue_valid;
  logic        queue_mode;
  logic [12:0] queue_length;
  logic        queue_pop;

  cce_desc_queue u_desc_queue (
    .clock(core_clk),
    .reset(core_reset),
    .reset_early(core_reset_early),
    .scan_en(scan_en),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .hold(bist_hold),
    .record_taken(record_taken),
    .in_flight(in_flight),
    .empty(descriptors_empty),
    .table_write(table_write),
    .table_address(table_write_address),
    .table_data(table_write_data),
    .table_count(table_count),
    .head_valid(queue_valid),
    .head_mode(queue_mode),
    .head_length(queue_length),
    .head_pop(queue_pop)
  );

  // distributor
  logic [3:0]   engine_in_ready;
  logic [3:0]   engine_start_ready;
  logic [3:0]   dist_in_valid;
  logic [127:0] dist_in_data;
  logic [3:0]   dist_start_valid;
  logic         dist_start_mode;
  logic [12:0]  dist_start_length;
  logic         distributor_idle;

  cce_distributor u_distributor (
    .clock(core_clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .queue_valid(queue_valid),
    .queue_mode(queue_mode),
    .queue_length(queue_length),
    .queue_pop(queue_pop),
    .source_valid(source_valid),
    .source_data(source_data),
    .source_pop(source_pop),
    .engine_in_ready(engine_in_ready),
    .engine_start_ready(engine_start_ready),
    .in_valid(dist_in_valid),
    .in_data(dist_in_data),
    .start_valid(dist_start_valid),
    .start_mode(dist_start_mode),
    .start_length(dist_start_length),
    .idle(distributor_idle)
  );

  // engine ports, by engine
  logic [3:0]         in_valid;
  logic [127:0]       in_data [4];
  logic [3:0]         start_valid;
  logic [3:0]         start_mode;
  logic [12:0]        start_length [4];
  logic [3:0]         start_ready;
  logic [3:0]         idle;
  logic [3:0]         out_valid;
  logic [127:0]       out_data [4];
  logic [4:0]         out_count [4];
  logic [3:0]         out_last;
  logic [3:0]         out_error;
  logic [3:0]         out_ready;
  logic [3:0]         in_ready;
  logic [3:0]         engine_bist_mode;
  logic [3:0]         engine_bist_start;
  logic [3:0]         bist_done;
  logic [8:0]         bist_fail [4];
  logic [3:0]         engine_reset;
  logic [3:0]         engine_reset_early;

  // collector and BIST signals toward the engines
  logic [3:0] collector_out_ready;
  logic       bist_mode;
  logic       bist_start;

  // status from the engines, as seen through the spine
  logic [3:0]  engine_idle;
  logic [3:0]  engine_done;
  logic [35:0] engine_fail;
  logic [3:0]  engine_out_valid;
  logic [134:0] egress_beat [2];

  // the checks start once reset has held for three edges, because the registers power up unknown and
  // some checks look two cycles back
  logic [2:0] reset_edges = '0;
  logic checks_armed = 1'b0;

  always_ff @(posedge core_clk) begin
    reset_edges <= {reset_edges[1:0], core_reset};
    if (reset_edges == 3'b111) begin
      checks_armed <= 1'b1;
    end
  end

  // spine stages, one set for each pair: pair 0 is u_engine0 and u_engine1,
  // pair 1 is u_engine2 and u_engine3. each pair shares one ingress bus and
  // one egress bus.
  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    localparam int A = 2 * pair;
    localparam int B = 2 * pair + 1;

    logic [7:0]   ingress_control;
    logic [141:0] ingress_data;
    logic [27:0]  egress_control;
    logic [134:0] egress_merge;
    logic [134:0] egress_data;
    logic         reset_stage;
    logic         reset_early_stage;

    cce_spine_stage #(
      .CONTROL_WIDTH(8),
      .DATA_WIDTH(142)
    ) u_ingress (
      .clock(core_clk),
      .reset(core_reset),
      .scan_en(scan_en),
      .control_in({bist_start, bist_mode, collector_out_ready[B:A], dist_start_valid[B:A],
                   dist_in_valid[B:A]}),
      .control_out(ingress_control),
      .data_load(dist_start_valid[B] || dist_start_valid[A] || dist_in_valid[B] || dist_in_valid[A]),
      .data_in({dist_start_length, dist_start_mode, dist_in_data}),
      .data_out(ingress_data)
    );

    assign in_valid[B:A] = ingress_control[1:0];
    assign start_valid[B:A] = ingress_control[3:2];
    assign out_ready[B:A] = ingress_control[5:4];
    assign engine_bist_mode[B:A] = {2{ingress_control[6]}};
    assign engine_bist_start[B:A] = {2{ingress_control[7]}};
    assign in_data[A] = ingress_data[127:0];
    assign in_data[B] = ingress_data[127:0];
    assign start_mode[B:A] = {2{ingress_data[128]}};
    assign start_length[A] = ingress_data[141:129];
    assign start_length[B] = ingress_data[141:129];

    // the two engines of a pair never send in the same cycle
    assign egress_merge = ({135{out_valid[A]}} & {out_error[A], out_last[A], out_count[A], out_data[A]})
                        | ({135{out_valid[B]}} & {out_error[B], out_last[B], out_count[B], out_data[B]});

    cce_spine_stage #(
      .CONTROL_WIDTH(28),
      .DATA_WIDTH(135)
    ) u_egress (
      .clock(core_clk),
      .reset(core_reset),
      .scan_en(scan_en),
      .control_in({bist_fail[B], bist_fail[A], bist_done[B:A], idle[B:A], start_ready[B:A],
                   in_ready[B:A], out_valid[B:A]}),
      .control_out(egress_control),
      .data_load(out_valid[A] || out_valid[B]),
      .data_in(egress_merge),
      .data_out(egress_data)
    );

    assign engine_out_valid[B:A] = egress_control[1:0];
    assign engine_in_ready[B:A] = egress_control[3:2];
    assign engine_start_ready[B:A] = egress_control[5:4];
    assign engine_idle[B:A] = egress_control[7:6];
    assign engine_done[B:A] = egress_control[9:8];
    assign engine_fail[18*pair +: 18] = egress_control[27:10];
    assign egress_beat[pair] = egress_data;

    // engine resets, registered once in the spine
    always_ff @(posedge core_clk) begin
      reset_stage <= core_reset;
      reset_early_stage <= core_reset_early;
    end

    assign engine_reset[B:A] = {2{reset_stage}};
    assign engine_reset_early[B:A] = {2{reset_early_stage}};

    always_ff @(posedge core_clk) begin
      if (checks_armed && !core_reset) begin
        assert (!(out_valid[A] && out_valid[B]));
      end
    end
  end

  // engines
  cce_engine u_engine0 (
    .core_clk(core_clk),
    .ctl_reset(engine_reset[0]),
    .ctl_reset_early(engine_reset_early[0]),
    .ctl_start_valid(start_valid[0]),
    .ctl_start_mode(start_mode[0]),
    .ctl_start_length(start_length[0]),
    .ctl_start_ready(start_ready[0]),
    .ctl_idle(idle[0]),
    .in_valid(in_valid[0]),
    .in_data(in_data[0]),
    .in_ready(in_ready[0]),
    .out_valid(out_valid[0]),
    .out_data(out_data[0]),
    .out_count(out_count[0]),
    .out_last(out_last[0]),
    .out_error(out_error[0]),
    .out_ready(out_ready[0]),
    .bist_mode(engine_bist_mode[0]),
    .bist_start(engine_bist_start[0]),
    .bist_done(bist_done[0]),
    .bist_fail(bist_fail[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[0 +: ENGINE_CHAINS]),
    .scan_out(scan_out[0 +: ENGINE_CHAINS])
  );

  cce_engine u_engine1 (
    .core_clk(core_clk),
    .ctl_reset(engine_reset[1]),
    .ctl_reset_early(engine_reset_early[1]),
    .ctl_start_valid(start_valid[1]),
    .ctl_start_mode(start_mode[1]),
    .ctl_start_length(start_length[1]),
    .ctl_start_ready(start_ready[1]),
    .ctl_idle(idle[1]),
    .in_valid(in_valid[1]),
    .in_data(in_data[1]),
    .in_ready(in_ready[1]),
    .out_valid(out_valid[1]),
    .out_data(out_data[1]),
    .out_count(out_count[1]),
    .out_last(out_last[1]),
    .out_error(out_error[1]),
    .out_ready(out_ready[1]),
    .bist_mode(engine_bist_mode[1]),
    .bist_start(engine_bist_start[1]),
    .bist_done(bist_done[1]),
    .bist_fail(bist_fail[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[ENGINE_CHAINS +: ENGINE_CHAINS]),
    .scan_out(scan_out[ENGINE_CHAINS +: ENGINE_CHAINS])
  );

  cce_engine u_engine2 (
    .core_clk(core_clk),
    .ctl_reset(engine_reset[2]),
    .ctl_reset_early(engine_reset_early[2]),
    .ctl_start_valid(start_valid[2]),
    .ctl_start_mode(start_mode[2]),
    .ctl_start_length(start_length[2]),
    .ctl_start_ready(start_ready[2]),
    .ctl_idle(idle[2]),
    .in_valid(in_valid[2]),
    .in_data(in_data[2]),
    .in_ready(in_ready[2]),
    .out_valid(out_valid[2]),
    .out_data(out_data[2]),
    .out_count(out_count[2]),
    .out_last(out_last[2]),
    .out_error(out_error[2]),
    .out_ready(out_ready[2]),
    .bist_mode(engine_bist_mode[2]),
    .bist_start(engine_bist_start[2]),
    .bist_done(bist_done[2]),
    .bist_fail(bist_fail[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[2 * ENGINE_CHAINS +: ENGINE_CHAINS]),
    .scan_out(scan_out[2 * ENGINE_CHAINS +: ENGINE_CHAINS])
  );

  cce_engine u_engine3 (
    .core_clk(core_clk),
    .ctl_reset(engine_reset[3]),
    .ctl_reset_early(engine_reset_early[3]),
    .ctl_start_valid(start_valid[3]),
    .ctl_start_mode(start_mode[3]),
    .ctl_start_length(start_length[3]),
    .ctl_start_ready(start_ready[3]),
    .ctl_idle(idle[3]),
    .in_valid(in_valid[3]),
    .in_data(in_data[3]),
    .in_ready(in_ready[3]),
    .out_valid(out_valid[3]),
    .out_data(out_data[3]),
    .out_count(out_count[3]),
    .out_last(out_last[3]),
    .out_error(out_error[3]),
    .out_ready(out_ready[3]),
    .bist_mode(engine_bist_mode[3]),
    .bist_start(engine_bist_start[3]),
    .bist_done(bist_done[3]),
    .bist_fail(bist_fail[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[3 * ENGINE_CHAINS +: ENGINE_CHAINS]),
    .scan_out(scan_out[3 * ENGINE_CHAINS +: ENGINE_CHAINS])
  );

  // the top's own chains are stitched at scan insertion, which drives these
  // outputs from the last flip-flop of each chain.
  assign scan_out[cce_pkg::SCAN_CHAINS-1:4 * ENGINE_CHAINS] = '0;

  // offset table and its BIST controller
  logic        table_read;
  logic [4:0]  table_read_address;
  logic [45:0] table_read_data;
  logic        table_done;
  logic [0:0]  table_fail;
  logic        table_bist_read_enable;
  logic [4:0]  table_bist_read_address;
  logic        table_bist_write_enable;
  logic [4:0]  table_bist_write_address;
  logic [45:0] table_bist_write_data;
  logic [45:0] table_bist_write_mask;

  cce_sram_32x46 u_offset_table (
    .clock(core_clk),
    .reset(core_reset),
    .read_enable(table_read),
    .read_address(table_read_address),
    .read_data(table_read_data),
    .write_enable(table_write),
    .write_address(table_write_address),
    .write_data(table_write_data),
    .write_mask('1),
    .bist_mode(bist_mode),
    .bist_read_enable(table_bist_read_enable),
    .bist_read_address(table_bist_read_address),
    .bist_write_enable(table_bist_write_enable),
    .bist_write_address(table_bist_write_address),
    .bist_write_data(table_bist_write_data),
    .bist_write_mask(table_bist_write_mask)
  );

  cce_engine_bist #(
    .DEPTH(32),
    .WIDTH(46),
    .MACROS(1)
  ) u_table_bist (
    .clock(core_clk),
    .reset(core_reset),
    .start(bist_start),
    .busy(),
    .done(table_done),
    .fail(table_fail),
    .bist_read_enable(table_bist_read_enable),
    .bist_read_address(table_bist_read_address),
    .bist_write_enable(table_bist_write_enable),
    .bist_write_address(table_bist_write_address),
    .bist_write_data(table_bist_write_data),
    .bist_write_mask(table_bist_write_mask),
    .read_data(table_read_data)
  );

  // collector
  logic [15:0] error_count;
  logic        collector_idle;

  cce_collector u_collector (
    .clock(core_clk),
    .reset(core_reset),
    .reset_early(core_reset_early),
    .scan_en(scan_en),
    .engine_valid(engine_out_valid),
    .lower_beat(egress_beat[0]),
    .upper_beat(egress_beat[1]),
    .out_ready(collector_out_ready),
    .table_read(table_read),
    .table_read_address(table_read_address),
    .table_read_data(table_read_data),
    .table_count(table_count),
    .dst_valid(dst_valid),
    .dst_ready(dst_ready),
    .dst_addr(dst_addr),
    .dst_data(dst_data),
    .dst_strb(dst_strb),
    .size_valid(size_valid),
    .size_ready(size_ready),
    .size_data(size_data),
    .done_count(done_count),
    .record_taken(record_taken),
    .error_count(error_count),
    .idle(collector_idle)
  );

  // BIST sequencer
  logic [3:0]  bist_status;
  logic [17:0] bist_fail_low;
  logic [18:0] bist_fail_high;
  logic        bist_request;

  cce_bist_sequencer u_bist_sequencer (
    .clock(core_clk),
    .reset(core_reset),
    .request(bist_request),
    .ports_empty(source_empty && descriptors_empty),
    .traffic_idle(in_flight == '0 && distributor_idle && collector_idle),
    .engine_idle(engine_idle),
    .engine_done(engine_done),
    .engine_fail(engine_fail),
    .table_done(table_done),
    .table_fail(table_fail[0]),
    .hold(bist_hold),
    .bist_mode(bist_mode),
    .bist_start(bist_start),
    .status(bist_status),
    .fail_low(bist_fail_low),
    .fail_high(bist_fail_high)
  );

  // register port and its crossing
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
    .core_status(bist_status),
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
    .bist_fail_low(bist_fail_low),
    .bist_fail_high(bist_fail_high),
    .done_count(done_count),
    .in_flight(in_flight),
    .error_count(error_count),
    .bist_request(bist_request)
  );

  // ingress: a beat that leaves the south port register reaches its engine's
  // input port two edges later (distributor, spine stage), and the engine's
  // input register loads at the third
  always_ff @(posedge core_clk) begin
    if (checks_armed && !core_reset && $past(!core_reset, 2)) begin
      assert ((in_valid != '0) == $past(source_pop, 2));
      if ($past(source_pop, 2)) begin
        assert ($countones(in_valid) == 1);
        assert (in_data[0] == $past(source_data, 2) || !(in_valid[0] || in_valid[1]));
        assert (in_data[2] == $past(source_data, 2) || !(in_valid[2] || in_valid[3]));
      end
    end
  end

endmodule
