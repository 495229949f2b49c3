// Clock tree root multiplexer

module clock_mux (
  input  logic clk_func,
  input  logic clk_scan,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  // Invert select off the clock path
  INVx2_ASAP7_75t_R u_select_invert (
    .A (select),
    .Y (select_n)
  );

  // Kit cells are instantiated so that the SDC can find the root by instance name
  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk_func),
    .A2 (select_n),
    .B1 (clk_scan),
    .B2 (select),
    .Y  (clk_out)
  );

endmodule
