// Coarse time base, one count per clk_meas cycle.
//
// SEGMENTED COUNT
// The count is five segments of eight bits. Segment 0 steps in every cycle; segment k steps in
// the cycles where segments 0 to k-1 are all ones. That condition is held in carry[k], a
// register set one cycle ahead, when segment 0 is one short of all ones and segments 1 to k-1
// are all ones: no higher segment steps in that cycle, so they are still all ones in the next.
// carry[k] is therefore 1 exactly when segments 0 to k-1 are all ones, and the count equals
// the 40-bit binary count that steps by one in every cycle, from the reset's zero on. The
// longest path is one segment's increment and its carry's compare, in place of a 40-bit carry
// chain that took 7.7 of the 8.5 ns period at the slow corner in release 1.2.3.
// make time-base-proof proves the equality by induction (scripts/time_base_proof.sh).
module tia_time_base
  import tia_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  output logic [TIME_BITS-1:0] time_count
);

  localparam int SEGMENT = 8;
  localparam int SEGMENTS = TIME_BITS / SEGMENT;

  if (SEGMENTS * SEGMENT != TIME_BITS) begin : g_width_check
    $error("tia_time_base: TIME_BITS is not a multiple of the segment width");
  end

  logic [SEGMENTS-1:1] carry;        // segment k steps at the next edge
  logic [SEGMENTS-1:1] ones_below;   // segments 1 to k-1 are all ones

  assign ones_below[1] = 1'b1;
  for (genvar k = 2; k < SEGMENTS; k++) begin : g_ones_below
    assign ones_below[k] = ones_below[k-1] & (&time_count[(k-1)*SEGMENT +: SEGMENT]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_count <= '0;
      carry      <= '0;
    end else begin
      time_count[SEGMENT-1:0] <= time_count[SEGMENT-1:0] + 1'b1;
      for (int k = 1; k < SEGMENTS; k++) begin
        time_count[k*SEGMENT +: SEGMENT] <= time_count[k*SEGMENT +: SEGMENT] + SEGMENT'(carry[k]);
        carry[k] <= (time_count[SEGMENT-1:0] == {{(SEGMENT-1){1'b1}}, 1'b0}) & ones_below[k];
      end
    end
  end

endmodule
