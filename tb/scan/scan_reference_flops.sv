// Flop models of the netlist before scan insertion, each holding its state in a register named state.

module sg13g2_dfrbpq_1 (
  input  CLK,
  input  D,
  input  RESET_B,
  output Q
);

  reg state;

  always @(posedge CLK or negedge RESET_B) begin
    if (!RESET_B) begin
      state <= 1'b0;
    end else begin
      state <= D;
    end
  end

  assign Q = state;

endmodule

module sg13g2_dfrbpq_2 (
  input  CLK,
  input  D,
  input  RESET_B,
  output Q
);

  reg state;

  always @(posedge CLK or negedge RESET_B) begin
    if (!RESET_B) begin
      state <= 1'b0;
    end else begin
      state <= D;
    end
  end

  assign Q = state;

endmodule

module sg13g2_dfrbp_1 (
  input  CLK,
  input  D,
  input  RESET_B,
  output Q,
  output Q_N
);

  reg state;

  always @(posedge CLK or negedge RESET_B) begin
    if (!RESET_B) begin
      state <= 1'b0;
    end else begin
      state <= D;
    end
  end

  assign Q = state;
  assign Q_N = ~state;

endmodule

module sg13g2_dfrbp_2 (
  input  CLK,
  input  D,
  input  RESET_B,
  output Q,
  output Q_N
);

  reg state;

  always @(posedge CLK or negedge RESET_B) begin
    if (!RESET_B) begin
      state <= 1'b0;
    end else begin
      state <= D;
    end
  end

  assign Q = state;
  assign Q_N = ~state;

endmodule
