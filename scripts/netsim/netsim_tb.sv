`timescale 1ns/1ps

module netsim_tb;

  localparam int SCAN_CHAINS = 59;
  localparam int MAX_SHIFT = 2048;
  localparam int PATTERN_BITS = 256;
  localparam int RESET_WINDOW = 600;
  localparam int BIST_LIMIT = 20000;
  localparam int MACROS = 37;
  localparam int REG_TIMEOUT = 4000;

  localparam logic [7:0] REG_STATUS = 8'h04;
  localparam logic [7:0] REG_CONTROL = 8'h08;
  localparam logic [7:0] REG_BIST_FAIL0 = 8'h0C;
  localparam logic [7:0] REG_BIST_FAIL1 = 8'h10;

  // clocks
  // shift runs both clocks at 5 ns from one source, so that every chain is sampled on the same edges
  real core_half = 0.5555;
  real mgmt_half = 2.0;
  bit one_clock = 1'b0;
  logic core_clk = 1'b0;
  logic mgmt_source = 1'b0;
  wire mgmt_clk = one_clock ? core_clk : mgmt_source;

  initial begin
    #0.1;
    forever #(core_half) core_clk = ~core_clk;
  end

  initial begin
    #0.1;
    forever #(mgmt_half) mgmt_source = ~mgmt_source;
  end

  longint cycle = 0;
  always @(posedge core_clk)
    cycle <= cycle + 1;

  // ports
  logic core_rst_n = 1'b0;
  logic mgmt_rst_n = 1'b0;
  logic src_valid = 1'b0;
  wire src_ready;
  logic [127:0] src_data = '0;
  logic desc_valid = 1'b0;
  wire desc_ready;
  logic [63:0] desc_data = '0;
  wire dst_valid;
  logic dst_ready = 1'b0;
  wire [43:0] dst_addr;
  wire [127:0] dst_data;
  wire [15:0] dst_strb;
  wire size_valid;
  logic size_ready = 1'b0;
  wire [63:0] size_data;
  wire [31:0] done_count;
  logic reg_req = 1'b0;
  wire reg_ack;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  wire [SCAN_CHAINS-1:0] scan_out;

  cce_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .mgmt_clk(mgmt_clk),
    .mgmt_rst_n(mgmt_rst_n),
    .src_valid(src_valid),
    .src_ready(src_ready),
    .src_data(src_data),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .dst_valid(dst_valid),
    .dst_ready(dst_ready),
    .dst_addr(dst_addr),
    .dst_data(dst_data),
    .dst_strb(dst_strb),
    .size_valid(size_valid),
    .size_ready(size_ready),
    .size_data(size_data),
    .done_count(done_count),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // verdict
  int errors = 0;
  string test_name = "";

  task automatic fail(input string message);
    errors++;
    if (errors <= 40)
      $display("error at core cycle %0d: %s", cycle, message);
  endtask

  task automatic finish();
    if (errors == 0)
      $display("netsim_tb %s: passed", test_name);
    else
      $display("netsim_tb %s: failed with %0d errors", test_name, errors);
    $finish;
  endtask

  // macro faults and read data
  // the sites of the 37 macros come from the netlists, written by macro_sites.py into macro_sites.svh
  bit cell_fault = 1'b0;
  int fault_macro = -1;
  int fault_word = 0;
  int fault_bit = 0;
  bit fault_value = 1'b0;

  function automatic logic [63:0] read_pattern(input int seed, input int macro);
    logic [63:0] value;
    value = 64'h9e3779b97f4a7c15 * (64'(seed) * 64 + 64'(macro) + 1);
    value ^= value >> 29;
    value ^= value << 17;
    return value ^ (value >> 31);
  endfunction

`ifdef NETSIM_MACROS
  `include "macro_sites.svh"
`else
  function automatic logic [1:0][31:0] macro_shape(input int macro);
    return '0;
  endfunction

  function automatic string address_site(input int key);
    return "built without the macro sites";
  endfunction

  task automatic force_address(input int key);
  endtask

  task automatic set_read_data(input int seed);
    fail("built without the macro sites, so the macro read data cannot be set");
  endtask
`endif

  // +fault=cell or +fault=address with +fault_macro, +fault_bit and +fault_value, and +fault_word for a cell or
  // +fault_port=read, write or both for an address line
  task automatic set_fault();
    string kind;
    string port;
    logic [1:0][31:0] shape;
    int key;
    if (!$value$plusargs("fault=%s", kind))
      return;
    if (!$value$plusargs("fault_macro=%d", fault_macro) || !$value$plusargs("fault_bit=%d", fault_bit)
        || !$value$plusargs("fault_value=%d", fault_value)) begin
      fail("a fault needs +fault_macro, +fault_bit and +fault_value");
      finish();
    end
    shape = macro_shape(fault_macro);
    if (shape[0] == 0) begin
      fail($sformatf("no macro %0d in this build", fault_macro));
      finish();
    end
    if (kind == "cell") begin
      void'($value$plusargs("fault_word=%d", fault_word));
      if (fault_word < 0 || fault_word >= shape[1] || fault_bit < 0 || fault_bit >= shape[0]) begin
        fail($sformatf("no word %0d bit %0d in a %0dx%0d macro", fault_word, fault_bit, shape[1], shape[0]));
        finish();
      end
      cell_fault = 1'b1;
      $display("fault: macro %0d (%s) word %0d bit %0d stuck at %0d", fault_macro, macro_name(fault_macro),
               fault_word, fault_bit, fault_value);
    end else if (kind == "address") begin
      if (!$value$plusargs("fault_port=%s", port) || (port != "read" && port != "write" && port != "both")) begin
        fail("an address fault needs +fault_port=read, write or both");
        finish();
      end
      for (int write = 0; write < 2; write++) begin
        if ((write && port == "read") || (!write && port == "write"))
          continue;
        key = 64 * fault_macro + 32 * write + fault_bit;
        if (address_site(key) != "") begin
          fail($sformatf("address line not alone on its net: %s", address_site(key)));
          finish();
        end
        force_address(key);
      end
      $display("fault: macro %0d (%s) %s address bit %0d stuck at %0d", fault_macro, macro_name(fault_macro),
               port, fault_bit, fault_value);
    end else begin
      fail($sformatf("unknown fault %s", kind));
      finish();
    end
  endtask

  // reset sequence
  task automatic power_on();
    core_rst_n = 1'b0;
    mgmt_rst_n = 1'b0;
    repeat (8) @(negedge mgmt_clk);
    mgmt_rst_n = 1'b1;
    repeat (24) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (8) @(negedge core_clk);
  endtask

  // register port, driven and sampled on the falling edge of mgmt_clk
  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int waited;
    @(negedge mgmt_clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = wdata;
    waited = 0;
    do begin
      @(negedge mgmt_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < REG_TIMEOUT);
    if (reg_ack !== 1'b1) begin
      fail($sformatf("register %h: no reg_ack in %0d mgmt_clk cycles", address, waited));
      finish();
    end
    rdata = reg_rdata;
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(negedge mgmt_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < REG_TIMEOUT);
    if (reg_ack !== 1'b0) begin
      fail($sformatf("register %h: reg_ack still high %0d cycles after the request fell", address, waited));
      finish();
    end
  endtask

  // scan shift
  // each chain's scan output must repeat its scan input exactly its traced length later, inverted when the
  // chain inverts, for a random pattern of PATTERN_BITS bits that follows the flush of its old contents
  int chain_length [SCAN_CHAINS];
  bit chain_inverts [SCAN_CHAINS];
  logic [SCAN_CHAINS-1:0] shifted_in [MAX_SHIFT];
  logic [SCAN_CHAINS-1:0] shifted_out [MAX_SHIFT];

  task automatic read_chains(input reg [8*512-1:0] path);
    int file;
    int index;
    int length;
    int inverts;
    int count;
    bit [SCAN_CHAINS-1:0] seen;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot read the chain list %0s", path));
      finish();
    end
    seen = '0;
    while ($fscanf(file, "%d %d %d\n", index, length, inverts) == 3) begin
      if (index < 0 || index >= SCAN_CHAINS || length < 0 || length + PATTERN_BITS >= MAX_SHIFT) begin
        fail($sformatf("chain list: unusable line %0d %0d %0d", index, length, inverts));
        continue;
      end
      chain_length[index] = length;
      chain_inverts[index] = inverts != 0;
      seen[index] = 1'b1;
    end
    $fclose(file);
    count = $countones(seen);
    if (count != SCAN_CHAINS)
      fail($sformatf("chain list names %0d of the %0d scan ports", count, SCAN_CHAINS));
  endtask

  task automatic test_scan();
    reg [8*512-1:0] path;
    int longest;
    int cycles;
    int mismatches;
    int flushed;
    logic expected;
    if (!$value$plusargs("chains=%s", path)) begin
      fail("no +chains=FILE");
      finish();
    end
    read_chains(path);
    core_rst_n = 1'b1;
    mgmt_rst_n = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b1;
    longest = 0;
    for (int chain = 0; chain < SCAN_CHAINS; chain++)
      longest = chain_length[chain] > longest ? chain_length[chain] : longest;
    cycles = longest + PATTERN_BITS;

    @(negedge core_clk);
    for (int step = 0; step <= cycles; step++) begin
      shifted_out[step] = scan_out;
      for (int chain = 0; chain < SCAN_CHAINS; chain++)
        scan_in[chain] = $urandom % 2;
      shifted_in[step] = scan_in;
      @(negedge core_clk);
    end

    flushed = 0;
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      mismatches = 0;
      if (chain_length[chain] == 0) begin
        fail($sformatf("scan_in[%0d]: no traced chain", chain));
        continue;
      end
      for (int step = chain_length[chain]; step < chain_length[chain] + PATTERN_BITS; step++) begin
        expected = shifted_in[step - chain_length[chain]][chain] ^ chain_inverts[chain];
        if (shifted_out[step][chain] !== expected) begin
          if (mismatches == 0)
            fail($sformatf("scan_out[%0d] reads %b %0d cycles in, expected %b", chain, shifted_out[step][chain], step, expected));
          mismatches++;
        end
      end
      if (mismatches == 0)
        flushed++;
      else
        $display("scan_out[%0d]: %0d of %0d pattern bits wrong", chain, mismatches, PATTERN_BITS);
    end
    $display("%0d of %0d chains shifted %0d bits through, %0d shift cycles", flushed, SCAN_CHAINS, PATTERN_BITS, cycles);
  endtask

  // four-state reset
  // every control output must be known at each core cycle after the reset sequence, through the hash clear
  logic [7:0] reported;

  task automatic check_known(input int index, input string name, input logic [63:0] value);
    if (^value === 1'bx && !reported[index]) begin
      fail($sformatf("%s is %b after the reset", name, value));
      reported[index] = 1'b1;
    end
  endtask

  task automatic test_reset();
    bit ready_seen;
    reported = '0;
    ready_seen = 1'b0;
    power_on();
    for (int step = 0; step < RESET_WINDOW; step++) begin
      check_known(0, "desc_ready", desc_ready);
      check_known(1, "src_ready", src_ready);
      check_known(2, "dst_valid", dst_valid);
      check_known(3, "size_valid", size_valid);
      check_known(4, "done_count", done_count);
      check_known(5, "reg_ack", reg_ack);
      if (desc_ready === 1'b1 && !ready_seen) begin
        ready_seen = 1'b1;
        $display("desc_ready rose %0d core cycles after core_rst_n", step + 8);
      end
      @(negedge core_clk);
    end
    // scan outputs carry the last register of each chain, which in functional mode may be a data register
    // without a reset, so they are reported and not judged
    for (int chain = 0; chain < SCAN_CHAINS; chain++)
      if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1)
        $display("scan_out[%0d] is %b (data, not judged)", chain, scan_out[chain]);
    if (!ready_seen)
      fail($sformatf("desc_ready did not rise within %0d core cycles of the reset", RESET_WINDOW));
    $display("control outputs checked for %0d core cycles after the reset sequence", RESET_WINDOW);
  endtask

  // memory BIST
  // a run is started by a CONTROL write once the hash clear after reset has ended, and read back from STATUS
  // and the two fail registers
  task automatic test_bist();
    logic [31:0] status;
    logic [31:0] fail0;
    logic [31:0] fail1;
    logic [MACROS-1:0] failed;
    longint request;
    longint cycles;
    int polls;
    logic [MACROS-1:0] expected;
    set_fault();
    expected = fault_macro < 0 ? '0 : MACROS'(1) << fault_macro;
    power_on();
    repeat (400) @(negedge core_clk);
    request = cycle;
    reg_access(1'b1, REG_CONTROL, 32'h1, status);
    polls = 0;
    do begin
      reg_access(1'b0, REG_STATUS, 32'h0, status);
      polls++;
    end while (status[1] !== 1'b1 && status[4] !== 1'b1 && polls < 200);
    if (status[1] !== 1'b1) begin
      fail($sformatf("BIST did not start, STATUS %h", status));
      finish();
    end
    while (status[1] === 1'b1 && cycle - request <= 2 * BIST_LIMIT)
      reg_access(1'b0, REG_STATUS, 32'h0, status);
    cycles = cycle - request;
    if (status[1] !== 1'b0) begin
      fail($sformatf("BIST still running after %0d core cycles", cycles));
      finish();
    end
    reg_access(1'b0, REG_BIST_FAIL0, 32'h0, fail0);
    reg_access(1'b0, REG_BIST_FAIL1, 32'h0, fail1);
    failed = {fail1[18:0], fail0[17:0]};
    $display("BIST ended within %0d core cycles of the request, STATUS %h, BIST_FAIL1 %h, BIST_FAIL0 %h", cycles, status, fail1, fail0);
    $display("FIGURE bist_cycles %0d", cycles);
    if (status[3:2] !== {expected == '0, 1'b1})
      fail($sformatf("STATUS %h: BIST not done, or its pass bit does not match the fail bits expected", status));
    for (int macro = 0; macro < MACROS; macro++)
      if (failed[macro] !== expected[macro])
        fail($sformatf("macro %0d (%s) %s", macro, macro_name(macro), expected[macro] ? "passed" : "failed"));
    if (fail0[31:18] !== '0 || fail1[31:19] !== '0)
      fail("unused fail register bits set");
    if (cycles > BIST_LIMIT)
      fail($sformatf("BIST took %0d core cycles, limit %0d", cycles, BIST_LIMIT));
    $display("%0d of %0d macros passed", MACROS - $countones(failed), MACROS);
    if (expected != '0)
      $display("fail bits %h, expected %h", failed, expected);
  endtask

  // scan capture
  // +load=FILE gives the scan inputs of each shift cycle. After the load, one capture edge with scan_en low
  // and every macro's read data set from +read_seed; the scan outputs of the unload go to +unload=FILE.
  task automatic test_capture();
    reg [8*512-1:0] load_path;
    reg [8*512-1:0] unload_path;
    int file;
    int steps;
    int seed;
    logic [SCAN_CHAINS-1:0] value;
    if (!$value$plusargs("load=%s", load_path) || !$value$plusargs("unload=%s", unload_path)) begin
      fail("no +load=FILE or +unload=FILE");
      finish();
    end
    if (!$value$plusargs("read_seed=%d", seed))
      seed = 1;
    file = $fopen(load_path, "r");
    if (file == 0) begin
      fail($sformatf("cannot read %0s", load_path));
      finish();
    end
    steps = 0;
    while (steps < MAX_SHIFT && $fscanf(file, "%h\n", value) == 1) begin
      shifted_in[steps] = value;
      steps++;
    end
    $fclose(file);
    if (steps == 0 || steps == MAX_SHIFT) begin
      fail($sformatf("%0s: %0d shift cycles", load_path, steps));
      finish();
    end

    core_rst_n = 1'b1;
    mgmt_rst_n = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b1;
    @(negedge core_clk);
    for (int step = 0; step < steps; step++) begin
      scan_in = shifted_in[step];
      @(negedge core_clk);
    end

    // the macros hold whatever the shift wrote into them, which differs between netlists whose chains run in
    // another order, so their read data are set before the capture edge
    scan_en = 1'b0;
    scan_in = '0;
    set_read_data(seed);
    @(negedge core_clk);
    scan_en = 1'b1;

    for (int step = 0; step < steps; step++) begin
      shifted_out[step] = scan_out;
      @(negedge core_clk);
    end
    file = $fopen(unload_path, "w");
    if (file == 0) begin
      fail($sformatf("cannot write %0s", unload_path));
      finish();
    end
    for (int step = 0; step < steps; step++)
      $fdisplay(file, "%h", shifted_out[step]);
    $fclose(file);
    $display("%0d shift cycles in, one capture, %0d out", steps, steps);
  endtask

  function automatic string macro_name(input int macro);
    if (macro == 36)
      return "offset table";
    if (macro % 9 < 4)
      return $sformatf("engine %0d hash bank %0d", macro / 9, macro % 9);
    if (macro % 9 < 8)
      return $sformatf("engine %0d history bank %0d", macro / 9, macro % 9 - 4);
    return $sformatf("engine %0d output FIFO", macro / 9);
  endfunction

  // run selection
  initial begin
    if ($test$plusargs("scan")) begin
      test_name = "scan";
      core_half = 2.5;
      one_clock = 1'b1;
      #1;
      test_scan();
    end else if ($test$plusargs("reset")) begin
      test_name = "reset";
      #1;
      test_reset();
    end else if ($test$plusargs("capture")) begin
      test_name = "capture";
      core_half = 2.5;
      one_clock = 1'b1;
      #1;
      test_capture();
    end else if ($test$plusargs("bist")) begin
      test_name = "bist";
      #1;
      test_bist();
    end else
      fail("no run named: +scan, +reset, +capture or +bist");
    finish();
  end

endmodule
