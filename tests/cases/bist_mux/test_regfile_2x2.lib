library (test_regfile_2x2) {
  type (test_regfile_2x2_DATA) { base_type : array; data_type : bit; bit_width : 2; bit_from : 1; bit_to : 0; downto : true; }
  cell (test_regfile_2x2) {
    pin (rclk) { direction : input; clock : true; }
    pin (wclk) { direction : input; clock : true; }
    pin (ren_in) { direction : input; }
    pin (raddr_in) { direction : input; }
    pin (wen_in) { direction : input; }
    pin (waddr_in) { direction : input; }
    bus (wdata_in) { bus_type : test_regfile_2x2_DATA; direction : input; }
    bus (rdata_out) { bus_type : test_regfile_2x2_DATA; direction : output; }
  }
}
