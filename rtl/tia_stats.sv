// Running TIE statistics, timestamps and saturation flags of the channel.
module tia_stats
  import tia_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   clear,
  input  logic [COARSE_BITS-1:0] slot_time,
  input  logic                   update_valid,
  input  logic [TIE_BITS-1:0]    update_tie,
  input  logic [FINE_BITS-1:0]   update_fine,
  input  logic                   hist_saturated,
  input  logic                   pattern_saturated,
  output logic [31:0]            edge_count,
  output logic [47:0]            tie_sum,
  output logic [63:0]            tie_square_sum,
  output logic [TIE_BITS-1:0]    tie_min,
  output logic [TIE_BITS-1:0]    tie_max,
  output logic [TS_BITS-1:0]     first_time,
  output logic [TS_BITS-1:0]     last_time,
  output logic                   hist_full,
  output logic                   pattern_full
);

  localparam logic [TIE_BITS-1:0] TIE_MOST = {1'b0, {(TIE_BITS-1){1'b1}}};
  localparam logic [TIE_BITS-1:0] TIE_LEAST = {1'b1, {(TIE_BITS-1){1'b0}}};
  localparam int SLICE_BITS = TIE_BITS / 3;
  localparam int PART_BITS = TIE_BITS + SLICE_BITS;
  localparam int SQUARE_BITS = 2 * TIE_BITS;

  logic                          seen_first;
  logic [COARSE_BITS-1:0]        edge_time;
  logic [TS_BITS-1:0]            timestamp;
  logic signed [TIE_BITS-1:0]    tie_signed;
  logic signed [TIE_BITS-1:0]    min_signed;
  logic signed [TIE_BITS-1:0]    max_signed;
  logic signed [SLICE_BITS:0]    tie_low;
  logic signed [SLICE_BITS:0]    tie_middle;
  logic signed [SLICE_BITS-1:0]  tie_high;
  logic                          square_valid;
  logic signed [PART_BITS-1:0]   square_low;
  logic signed [PART_BITS-1:0]   square_middle;
  logic signed [PART_BITS-1:0]   square_high;
  logic                          square_sum_valid;
  logic signed [SQUARE_BITS-1:0] square_next;
  logic [SQUARE_BITS-1:0]        square;

  // TIMESTAMP
  // The update stage sits five cycles after the slot and slot_time lags the
  // time base by two, so the coarse time of the edge is slot_time minus 3.
  // This holds because the time base counts every cycle.
  assign edge_time = slot_time - COARSE_BITS'(3);
  assign timestamp = {edge_time, update_fine};

  // SUMS, EXTREMES, TIMESTAMPS
  assign tie_signed = update_tie;
  assign min_signed = tie_min;
  assign max_signed = tie_max;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_count <= '0;
      tie_sum <= '0;
      tie_min <= TIE_MOST;
      tie_max <= TIE_LEAST;
      first_time <= '0;
      last_time <= '0;
      seen_first <= 1'b0;
    end else if (clear) begin
      edge_count <= '0;
      tie_sum <= '0;
      tie_min <= TIE_MOST;
      tie_max <= TIE_LEAST;
      first_time <= '0;
      last_time <= '0;
      seen_first <= 1'b0;
    end else if (update_valid) begin
      edge_count <= edge_count + 32'(~&edge_count);
      tie_sum <= tie_sum + {{(48-TIE_BITS){update_tie[TIE_BITS-1]}}, update_tie};
      if (tie_signed < min_signed) begin
        tie_min <= update_tie;
      end
      if (tie_signed > max_signed) begin
        tie_max <= update_tie;
      end
      if (!seen_first) begin
        first_time <= timestamp;
      end
      last_time <= timestamp;
      seen_first <= 1'b1;
    end
  end

  // SQUARE
  assign tie_low = {1'b0, update_tie[SLICE_BITS-1:0]};
  assign tie_middle = {1'b0, update_tie[2*SLICE_BITS-1:SLICE_BITS]};
  assign tie_high = update_tie[TIE_BITS-1:2*SLICE_BITS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
      square_sum_valid <= 1'b0;
    end else begin
      square_valid <= update_valid & ~clear;
      square_sum_valid <= square_valid & ~clear;
    end
  end

  always_ff @(posedge clk) begin
    square_low <= tie_signed * tie_low;
    square_middle <= tie_signed * tie_middle;
    square_high <= tie_signed * tie_high;
    square <= square_next;
  end

  assign square_next = {{(SQUARE_BITS-PART_BITS){square_low[PART_BITS-1]}}, square_low}
                     + {{(SQUARE_BITS-PART_BITS-SLICE_BITS){square_middle[PART_BITS-1]}}, square_middle, {SLICE_BITS{1'b0}}}
                     + {square_high, {(2*SLICE_BITS){1'b0}}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tie_square_sum <= '0;
    end else if (clear) begin
      tie_square_sum <= '0;
    end else if (square_sum_valid) begin
      tie_square_sum <= tie_square_sum + {{(64-SQUARE_BITS){1'b0}}, square};
    end
  end

  // SATURATION FLAGS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hist_full <= 1'b0;
      pattern_full <= 1'b0;
    end else if (clear) begin
      hist_full <= 1'b0;
      pattern_full <= 1'b0;
    end else begin
      hist_full <= hist_full | hist_saturated;
      pattern_full <= pattern_full | pattern_saturated;
    end
  end

endmodule
