module cce_engine (core_clk, bist_mode, func_in, bist_in, read_out);
  input core_clk;
  input bist_mode;
  input [5:0] func_in;
  input [5:0] bist_in;
  output [1:0] read_out;
  wire bist_mode_n;
  wire bist_mode_q;
  wire functional_mode;
  wire [5:0] func_q;
  wire [5:0] bist_q;
  wire [5:0] macro_in;
  wire bist_address_n;
  wire functional_address_n;
  wire wdata_buffered;
  wire wdata_delayed;
  wire [1:0] read_data;
  wire read_mixed;

  INVx1_ASAP7_75t_R mode_inverter (.A(bist_mode), .Y(bist_mode_n));
  DFFHQNx1_ASAP7_75t_R \bist_mode_q$_DFF_P_  (.CLK(core_clk), .D(bist_mode_n), .QN(bist_mode_q));
  INVx2_ASAP7_75t_R \u_bank.u_select  (.A(bist_mode_q), .Y(functional_mode));

  DFFHQNx1_ASAP7_75t_L \u_bank.read_enable_q$_DFF_P_  (.CLK(core_clk), .D(func_in[0]), .QN(func_q[0]));
  DFFHQNx1_ASAP7_75t_L \u_bank.read_address_q$_DFF_P_  (.CLK(core_clk), .D(func_in[1]), .QN(func_q[1]));
  DFFHQNx1_ASAP7_75t_L \u_bank.write_enable_q$_DFF_P_  (.CLK(core_clk), .D(func_in[2]), .QN(func_q[2]));
  DFFHQNx1_ASAP7_75t_L \u_bank.write_address_q$_DFF_P_  (.CLK(core_clk), .D(func_in[3]), .QN(func_q[3]));
  DFFHQNx1_ASAP7_75t_L \u_bank.write_data_q[0]$_DFF_P_  (.CLK(core_clk), .D(func_in[4]), .QN(func_q[4]));
  DFFHQNx1_ASAP7_75t_L \u_bank.write_data_q[1]$_DFF_P_  (.CLK(core_clk), .D(func_in[5]), .QN(func_q[5]));

  DFFHQNx1_ASAP7_75t_L \bist_read_enable$_DFF_P_  (.CLK(core_clk), .D(bist_in[0]), .QN(bist_q[0]));
  DFFHQNx1_ASAP7_75t_L \bist_read_address$_DFF_P_  (.CLK(core_clk), .D(bist_in[1]), .QN(bist_q[1]));
  DFFHQNx1_ASAP7_75t_L \bist_write_enable$_DFF_P_  (.CLK(core_clk), .D(bist_in[2]), .QN(bist_q[2]));
  DFFHQNx1_ASAP7_75t_L \bist_write_address$_DFF_P_  (.CLK(core_clk), .D(bist_in[3]), .QN(bist_q[3]));
  DFFHQNx1_ASAP7_75t_L \bist_write_data[0]$_DFF_P_  (.CLK(core_clk), .D(bist_in[4]), .QN(bist_q[4]));
  DFFHQNx1_ASAP7_75t_L \bist_write_data[1]$_DFF_P_  (.CLK(core_clk), .D(bist_in[5]), .QN(bist_q[5]));

  AO22x1_ASAP7_75t_R \u_bank.u_read_enable_mux.g_bit[0].u_cell  (.A1(bist_mode_q), .A2(bist_q[0]), .B1(functional_mode), .B2(func_q[0]), .Y(macro_in[0]));
  INVx1_ASAP7_75t_R merged_inverter (.A(bist_q[1]), .Y(bist_address_n));
  NOR2x1_ASAP7_75t_R merged_nor (.A(bist_mode_q), .B(func_q[1]), .Y(functional_address_n));
  AOI21x1_ASAP7_75t_R merged_mux (.A1(bist_mode_q), .A2(bist_address_n), .B(functional_address_n), .Y(macro_in[1]));
  AO22x1_ASAP7_75t_R \u_bank.u_write_enable_mux.g_bit[0].u_cell  (.A1(bist_mode_q), .A2(bist_q[2]), .B1(functional_mode), .B2(func_q[2]), .Y(macro_in[2]));
  AO22x1_ASAP7_75t_R \u_bank.u_write_address_mux.g_bit[0].u_cell  (.A1(bist_mode_q), .A2(bist_q[3]), .B1(functional_mode), .B2(func_q[3]), .Y(macro_in[3]));
  AO22x2_ASAP7_75t_SL \u_bank.u_write_data_mux.g_bit[0].u_cell  (.A1(bist_mode_q), .A2(bist_q[4]), .B1(functional_mode), .B2(func_q[4]), .Y(macro_in[4]));
  AO22x1_ASAP7_75t_L \u_bank.u_write_data_mux.g_bit[1].u_cell  (.A1(bist_q[5]), .A2(bist_mode_q), .B1(func_q[5]), .B2(functional_mode), .Y(macro_in[5]));

  BUFx2_ASAP7_75t_R hold1 (.A(macro_in[5]), .Y(wdata_buffered));
  HB1xp67_ASAP7_75t_SL hold2 (.A(wdata_buffered), .Y(wdata_delayed));

  test_regfile_2x2 \u_bank.u_macro  (.rclk(core_clk),
    .wclk(core_clk),
    .ren_in(macro_in[0]),
    .raddr_in(macro_in[1]),
    .wen_in(macro_in[2]),
    .waddr_in(macro_in[3]),
    .wdata_in({wdata_delayed, macro_in[4]}),
    .rdata_out(read_data));

  XOR2x2_ASAP7_75t_R read_compare (.A(read_data[1]), .B(func_q[0]), .Y(read_mixed));
  DFFHQNx1_ASAP7_75t_R \read_q[0]$_DFF_P_  (.CLK(core_clk), .D(read_data[0]), .QN(read_out[0]));
  DFFHQNx1_ASAP7_75t_R \read_q[1]$_DFF_P_  (.CLK(core_clk), .D(read_mixed), .QN(read_out[1]));
endmodule
