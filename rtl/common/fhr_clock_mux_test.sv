// Test clock mux

module fhr_clock_mux_test (
  input  logic clk_func,
  input  logic clk_scan,
  input  logic test_mode,
  output logic clk_out
);

  logic func_select;

  INVx1_ASAP7_75t_R u_invert (
    .A(test_mode),
    .Y(func_select)
  );

  AO22x1_ASAP7_75t_R u_cell (
    .A1(clk_func),
    .A2(func_select),
    .B1(clk_scan),
    .B2(test_mode),
    .Y(clk_out)
  );

endmodule
