module cce_regs (
  input  logic        clock,
  input  logic        reset,
  input  logic        reset_early,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        core_in_reset,
  input  logic [3:0]  core_status,

  output logic        cross_req,
  output logic        cross_write,
  output logic [2:0]  cross_index,
  output logic        cross_data,
  input  logic        cross_ack,
  input  logic [31:0] cross_rdata
);

  localparam logic [31:0] IDENTITY = 32'h4343_4501;

  // port register
  logic        request;
  logic        write;
  logic [7:0]  address;
  logic        write_data;

  always_ff @(posedge clock) begin
    if (reset_early) begin
      request <= 1'b0;
    end else begin
      request <= reg_req;
    end
  end

  always_ff @(posedge clock) begin
    write <= reg_write;
    address <= reg_addr;
    write_data <= reg_wdata[0];
  end

  // core state brought across
  logic       core_reset_seen;
  logic [3:0] status_seen;
  logic       ack_seen;

  cce_sync #(
    .WIDTH(6)
  ) u_sync (
    .clock(clock),
    .reset(reset),
    .data_in({cross_ack, core_status, core_in_reset}),
    .data_out({ack_seen, status_seen, core_reset_seen})
  );

  // decode
  logic        core_register;
  logic [31:0] local_value;

  assign core_register = address[1:0] == 2'b00 && address[7:5] == 3'b000 && address[4:3] != 2'b00;

  always_comb begin
    local_value = '0;
    if (address == 8'h00) begin
      local_value = IDENTITY;
    end else if (address == 8'h04) begin
      local_value = {27'b0, status_seen, core_reset_seen};
    end
  end

  // after a reset the acknowledge synchronizer starts from zero, so a crossing
  // waits until it has refilled and shows the core side's acknowledge low.
  logic [1:0] refill;

  always_ff @(posedge clock) begin
    if (reset) begin
      refill <= '0;
    end else begin
      refill <= {refill[0], 1'b1};
    end
  end

  // four-phase handshake on both sides. a core access waits for the previous
  // crossing to return to zero before it raises the request.
  typedef enum logic [1:0] {
    WAIT_REQUEST,
    CROSSING,
    ACKNOWLEDGED
  } state_type;

  state_type state;

  always_ff @(posedge clock) begin
    if (reset) begin
      state <= WAIT_REQUEST;
      cross_req <= 1'b0;
    end else begin
      case (state)
        WAIT_REQUEST: begin
          if (request && !core_register) begin
            state <= ACKNOWLEDGED;
          end else if (request && !ack_seen && refill[1]) begin
            state <= CROSSING;
            cross_req <= 1'b1;
          end
        end
        CROSSING: begin
          if (ack_seen) begin
            state <= ACKNOWLEDGED;
            cross_req <= 1'b0;
          end
        end
        default: begin
          if (!request) begin
            state <= WAIT_REQUEST;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clock) begin
    if (state == WAIT_REQUEST && request && core_register && !ack_seen && refill[1]) begin
      cross_write <= write;
      cross_index <= address[4:2];
      cross_data <= write_data;
    end
  end

  // every answer needs the request, because a management reset clears the
  // state an edge after the request and an aborted access can still see its
  // acknowledge return in between.
  always_ff @(posedge clock) begin
    if (reset_early) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= request && (state == ACKNOWLEDGED
                          || (state == WAIT_REQUEST && !core_register)
                          || (state == CROSSING && ack_seen));
    end
  end

  always_ff @(posedge clock) begin
    if (state == WAIT_REQUEST && request && !core_register) begin
      reg_rdata <= local_value;
    end else if (state == CROSSING && request && ack_seen) begin
      reg_rdata <= cross_rdata;
    end
  end

endmodule
