// Reset synchronizer whose output both asserts and releases at a clock edge.
module tia_reset_edge_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic stage1;
  logic stage2;
  logic stage3;
  logic test_clear_n;

  // CAPTURE
  // The first stage catches a pulse of any length and holds it to the next edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
    end
  end

  // SYNCHRONIZE
  // The later stages take no functional reset, so that the output changes only at a clock
  // edge and every register of the domain is cleared between the same two edges. In the test
  // modes they are held at 0 while rst_n is low, so that leaving test mode inside a reset
  // keeps the output low after a scan load.
  assign test_clear_n = ~test_mode | rst_n;

  always_ff @(posedge clk or negedge test_clear_n) begin
    if (!test_clear_n) begin
      stage2 <= 1'b0;
      stage3 <= 1'b0;
    end else begin
      stage2 <= stage1;
      stage3 <= stage2;
    end
  end

  // In test modes the tester drives the reset directly
  assign rst_sync_n = test_mode ? rst_n : stage3;

endmodule
