// Clock inverter that gives a generated clock its own source pin.
module tia_clock_inverter (
  input  logic clk_in,
  output logic clk_out
);

  sg13g2_inv_2 u_inverter (
    .A(clk_in),
    .Y(clk_out)
  );

endmodule
