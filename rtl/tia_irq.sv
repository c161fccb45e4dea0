// Interrupt output, synchronized into clk_fab.
module tia_irq (
  input  logic clk,
  input  logic rst_n,
  input  logic irq_level,
  output logic irq
);

  logic level_sync;

  tia_sync u_level_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (irq_level),
    .q    (level_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= level_sync;
    end
  end

endmodule
