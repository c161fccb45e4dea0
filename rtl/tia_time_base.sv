// Coarse time base, one count per clk_meas cycle.
module tia_time_base
  import tia_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  output logic [TIME_BITS-1:0] time_count
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_count <= '0;
    end else begin
      time_count <= time_count + 1'b1;
    end
  end

endmodule
