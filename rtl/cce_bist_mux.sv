module cce_bist_mux #(
  parameter int WIDTH = 1
) (
  input  logic             bist_mode,
  input  logic [WIDTH-1:0] functional,
  input  logic [WIDTH-1:0] bist,
  output logic [WIDTH-1:0] selected
);

  // the multiplexer is built from cells so that synthesis cannot merge it into the logic on either side, and
  // each macro pin sees exactly one 2:1 multiplexer behind its functional register
  logic functional_mode;

  INVx2_ASAP7_75t_R u_select (
    .A(bist_mode),
    .Y(functional_mode)
  );

  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
    AO22x1_ASAP7_75t_R u_cell (
      .A1(bist_mode),
      .A2(bist[bit_index]),
      .B1(functional_mode),
      .B2(functional[bit_index]),
      .Y(selected[bit_index])
    );
  end

endmodule
