module cce_sram_32x46 (
  input  logic        clock,
  input  logic        reset,

  input  logic        read_enable,
  input  logic [4:0]  read_address,
  output logic [45:0] read_data,
  input  logic        write_enable,
  input  logic [4:0]  write_address,
  input  logic [45:0] write_data,
  input  logic [45:0] write_mask,

  input  logic        bist_mode,
  input  logic        bist_read_enable,
  input  logic [4:0]  bist_read_address,
  input  logic        bist_write_enable,
  input  logic [4:0]  bist_write_address,
  input  logic [45:0] bist_write_data,
  input  logic [45:0] bist_write_mask
);

  logic        read_enable_q;
  logic [4:0]  read_address_q;
  logic        write_enable_q;
  logic [4:0]  write_address_q;
  logic [45:0] write_data_q;
  logic [45:0] write_mask_q;

  logic        macro_read_enable;
  logic [4:0]  macro_read_address;
  logic        macro_write_enable;
  logic [4:0]  macro_write_address;
  logic [45:0] macro_write_data;
  logic [45:0] macro_write_mask;

  // functional request register
  always_ff @(posedge clock) begin
    if (reset) begin
      read_enable_q <= 1'b0;
      write_enable_q <= 1'b0;
    end else begin
      read_enable_q <= read_enable;
      write_enable_q <= write_enable;
    end
  end

  always_ff @(posedge clock) begin
    read_address_q <= read_address;
    write_address_q <= write_address;
    write_data_q <= write_data;
    write_mask_q <= write_mask;
  end

  // bist multiplexers
  cce_bist_mux #(.WIDTH(1)) u_read_enable_mux (
    .bist_mode(bist_mode),
    .functional(read_enable_q),
    .bist(bist_read_enable),
    .selected(macro_read_enable)
  );

  cce_bist_mux #(.WIDTH(5)) u_read_address_mux (
    .bist_mode(bist_mode),
    .functional(read_address_q),
    .bist(bist_read_address),
    .selected(macro_read_address)
  );

  cce_bist_mux #(.WIDTH(1)) u_write_enable_mux (
    .bist_mode(bist_mode),
    .functional(write_enable_q),
    .bist(bist_write_enable),
    .selected(macro_write_enable)
  );

  cce_bist_mux #(.WIDTH(5)) u_write_address_mux (
    .bist_mode(bist_mode),
    .functional(write_address_q),
    .bist(bist_write_address),
    .selected(macro_write_address)
  );

  cce_bist_mux #(.WIDTH(46)) u_write_data_mux (
    .bist_mode(bist_mode),
    .functional(write_data_q),
    .bist(bist_write_data),
    .selected(macro_write_data)
  );

  cce_bist_mux #(.WIDTH(46)) u_write_mask_mux (
    .bist_mode(bist_mode),
    .functional(write_mask_q),
    .bist(bist_write_mask),
    .selected(macro_write_mask)
  );

  fakeregfile_32x46 u_macro (
    .rclk(clock),
    .ren_in(macro_read_enable),
    .raddr_in(macro_read_address),
    .rdata_out(read_data),
    .wclk(clock),
    .wen_in(macro_write_enable),
    .waddr_in(macro_write_address),
    .wdata_in(macro_write_data),
    .wmask_in(macro_write_mask)
  );

endmodule
