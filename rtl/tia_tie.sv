// Run length, bit history, histogram bin and pattern index of each edge.
module tia_tie
  import tia_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       clear,
  input  logic [3:0]                 hist_shift,
  input  logic                       detect_valid,
  input  logic                       detect_start,
  input  logic                       detect_counted,
  input  logic                       detect_polarity,
  input  logic [TIE_BITS-1:0]        detect_tie,
  input  logic [EDGE_INDEX_BITS-1:0] detect_index,
  input  logic [FINE_BITS-1:0]       detect_fine,
  output logic                       update_valid,
  output logic [HIST_ADDR_BITS-1:0]  update_bin,
  output logic [PAT_ADDR_BITS-1:0]   update_index,
  output logic [TIE_BITS-1:0]        update_tie,
  output logic [FINE_BITS-1:0]       update_fine
);

  logic [EDGE_INDEX_BITS-1:0] last_index;
  logic [7:0]                 history;
  logic [EDGE_INDEX_BITS-1:0] run_length;
  logic                       long_run;
  logic                       fill;
  logic [7:0]                 fill_bits;
  logic [7:0]                 next_history;
  logic signed [TIE_BITS-1:0] tie_signed;
  logic signed [TIE_BITS-1:0] scaled;
  logic                       in_range;
  logic [HIST_ADDR_BITS-1:0]  bin;

  // BIT HISTORY
  assign run_length = detect_index - last_index;
  assign long_run = |run_length[EDGE_INDEX_BITS-1:3];
  assign fill = ~detect_polarity;
  assign fill_bits = fill ? ~(8'hff << run_length[2:0]) : 8'h00;
  assign next_history = long_run ? {8{fill}} : ((history << run_length[2:0]) | fill_bits);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_index <= '0;
      history <= '0;
    end else if (clear | detect_start) begin
      last_index <= '0;
      history <= '0;
    end else if (detect_valid) begin
      last_index <= detect_index;
      history <= next_history;
    end
  end

  // HISTOGRAM BIN
  assign tie_signed = detect_tie;
  assign scaled = tie_signed >>> hist_shift;
  assign in_range = (&scaled[TIE_BITS-1:HIST_ADDR_BITS-1]) | ~(|scaled[TIE_BITS-1:HIST_ADDR_BITS-1]);

  always_comb begin
    if (in_range) begin
      bin = {~scaled[HIST_ADDR_BITS-1], scaled[HIST_ADDR_BITS-2:0]};
    end else if (scaled[TIE_BITS-1]) begin
      bin = '0;
    end else begin
      bin = '1;
    end
  end

  // UPDATE REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= detect_counted;
    end
  end

  always_ff @(posedge clk) begin
    update_bin <= bin;
    update_index <= next_history;
    update_tie <= detect_tie;
    update_fine <= detect_fine;
  end

endmodule
