// Clock select between a functional clock and a shift clock.
module tia_clock_mux (
  input  logic clk_func,
  input  logic clk_shift,
  input  logic select_shift,
  output logic clk_out
);

  sg13g2_mux2_2 u_mux (
    .A0(clk_func),
    .A1(clk_shift),
    .S (select_shift),
    .X (clk_out)
  );

endmodule
