// Simulation model of the kit's scan clock gate, which the Liberty functions leave out.
module sg13g2_slgcp_1 (
  input  GATE,
  input  SCE,
  input  CLK,
  output GCLK
);

  reg enable;

  // Transparent while the clock is low.
  always @(CLK or GATE or SCE) begin
    if (!CLK) begin
      enable <= GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;

endmodule
