// Clock buffer that gives a generated clock its own source pin.
module tia_clock_buffer (
  input  logic clk_in,
  output logic clk_out
);

  sg13g2_buf_2 u_buffer (
    .A(clk_in),
    .X(clk_out)
  );

endmodule
