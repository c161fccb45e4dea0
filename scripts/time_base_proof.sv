// Proof harness for tia_time_base: its count equals a plain 40-bit binary count that starts
// from the reset's zero and steps by one in every cycle. scripts/time_base_proof.sh proves it by
// k-induction. The reset is held in the first cycle and may fall or rise at any later edge.
module time_base_proof
  import tia_pkg::*;
(
  input logic clk,
  input logic rst_n
);
  logic [TIME_BITS-1:0] time_count;
  logic [TIME_BITS-1:0] reference;
  logic                 started = 1'b0;

  tia_time_base dut (.clk, .rst_n, .time_count);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) reference <= '0;
    else        reference <= reference + 1'b1;
  end

  always_ff @(posedge clk) started <= 1'b1;

  always_comb begin
    if (!started) assume (!rst_n);
    if (started) assert (time_count == reference);
  end
endmodule
