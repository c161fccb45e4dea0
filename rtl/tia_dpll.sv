// Digital PLL with phase detector, proportional-integral filter and NCO.
module tia_dpll
  import tia_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       clear,
  input  logic                       slot_run,
  input  logic                       edge_valid,
  input  logic                       edge_polarity,
  input  logic                       edge_gate,
  input  logic [FINE_BITS-1:0]       edge_fine,
  input  logic [GAIN_BITS-1:0]       gain_p,
  input  logic [GAIN_SHIFT_BITS-1:0] gain_p_shift,
  input  logic [GAIN_BITS-1:0]       gain_i,
  input  logic [GAIN_SHIFT_BITS-1:0] gain_i_shift,
  input  logic [UI_BITS-1:0]         ui_init,
  output logic                       started,
  output logic [UI_BITS-1:0]         unit_interval,
  output logic                       detect_valid,
  output logic                       detect_start,
  output logic                       detect_counted,
  output logic                       detect_polarity,
  output logic [TIE_BITS-1:0]        detect_tie,
  output logic [EDGE_INDEX_BITS-1:0] detect_index,
  output logic [FINE_BITS-1:0]       detect_fine
);

  localparam int CORRECTION_BITS = PRODUCT_BITS + 1;
  localparam int START_BITS = UI_BITS + 2;
  localparam int PART_BITS = TIE_BITS + GAIN_BITS / 2;
  localparam logic [UI_BITS-1:0] UI_MIN = UI_BITS'(SLOT_PHASE);

  // The NCO keeps its phase relative to the start of the slot (P - S(k)).
  // The slot start then drops out of the phase detector, which needs only the
  // fine code, and the NCO moves back by one period in every slot.
  logic [PHASE_BITS-1:0]               phase;
  logic [EDGE_INDEX_BITS-1:0]          ideal_index;
  logic signed [CORRECTION_BITS-1:0]   phase_correction;  // dP of slot k-3, minus one period
  logic signed [PRODUCT_BITS-1:0]      ui_correction;     // dU of slot k-3

  logic [PHASE_BITS-1:0]               fine_phase;
  logic [PHASE_BITS-1:0]               ui_wide;
  logic [PHASE_BITS-1:0]               half_ui;
  logic [PHASE_BITS-1:0]               phase_inverted;
  logic [PHASE_BITS-1:0]               fine_plus_one;
  logic [PHASE_BITS-1:0]               fine_plus_two;
  logic [PHASE_BITS-1:0]               distance;
  logic [PHASE_BITS-1:0]               distance_past_half;
  logic [PHASE_BITS-1:0]               distance_next;
  logic                                use_next;
  logic [TIE_BITS-1:0]                 tie;
  logic                                start;

  logic [PHASE_BITS-1:0]               correction_wide;
  logic [PHASE_BITS-1:0]               step_test;
  logic                                step;
  logic [PHASE_BITS-1:0]               phase_hold;
  logic [PHASE_BITS-1:0]               phase_step;
  logic signed [UI_BITS+2:0]           ui_sum;
  logic [UI_BITS-1:0]                  ui_next;

  logic [START_BITS-1:0]               start_test;
  logic                                start_step;
  logic [START_BITS-1:0]               start_phase;
  logic [UI_BITS-1:0]                  start_ui;

  logic                                filter_valid;
  logic signed [PART_BITS-1:0]         product_p_low;
  logic signed [PART_BITS-1:0]         product_p_high;
  logic signed [PART_BITS-1:0]         product_i_low;
  logic signed [PART_BITS-1:0]         product_i_high;
  logic signed [TIE_BITS-1:0]          tie_signed;
  logic signed [GAIN_BITS/2:0]         gain_p_low;
  logic signed [GAIN_BITS/2:0]         gain_p_high;
  logic signed [GAIN_BITS/2:0]         gain_i_low;
  logic signed [GAIN_BITS/2:0]         gain_i_high;
  logic signed [PRODUCT_BITS-1:0]      product_p;
  logic signed [PRODUCT_BITS-1:0]      product_i;
  logic signed [PRODUCT_BITS-1:0]      phase_step_size;
  logic signed [PRODUCT_BITS-1:0]      ui_step_size;

  // Three-input sums are written in carry-save form, so that each one ends
  // in a single two-input adder and maps to a prefix adder.
  function automatic logic [PHASE_BITS-1:0] sum_of_three(input logic [PHASE_BITS-1:0] first,
                                                         input logic [PHASE_BITS-1:0] second,
                                                         input logic [PHASE_BITS-1:0] third);
    logic [PHASE_BITS-1:0] partial;
    logic [PHASE_BITS-2:0] carry;
    partial = first ^ second ^ third;
    carry = (first[PHASE_BITS-2:0] & second[PHASE_BITS-2:0]) | (first[PHASE_BITS-2:0] & third[PHASE_BITS-2:0]) | (second[PHASE_BITS-2:0] & third[PHASE_BITS-2:0]);
    return partial + {carry, 1'b0};
  endfunction

  function automatic logic [TIE_BITS-1:0] clamp_tie(input logic [PHASE_BITS-1:0] value);
    logic in_range;
    in_range = (&value[PHASE_BITS-1:FRAC_BITS+TIE_BITS-1]) | ~(|value[PHASE_BITS-1:FRAC_BITS+TIE_BITS-1]);
    if (in_range) begin
      return value[FRAC_BITS+TIE_BITS-1:FRAC_BITS];
    end
    return {value[PHASE_BITS-1], {(TIE_BITS-1){~value[PHASE_BITS-1]}}};
  endfunction

  // PHASE DETECTOR
  assign fine_phase = PHASE_BITS'({edge_fine, {FRAC_BITS{1'b0}}});
  assign ui_wide = PHASE_BITS'(unit_interval);
  assign half_ui = PHASE_BITS'(unit_interval[UI_BITS-1:1]);

  // A negation is an inversion plus one, and the ones go into the empty
  // fraction bits of the fine phase.
  assign phase_inverted = ~phase;
  assign fine_plus_one = fine_phase | PHASE_BITS'(1);
  assign fine_plus_two = fine_phase | PHASE_BITS'(2);
  assign distance = fine_plus_one + phase_inverted;
  assign distance_past_half = sum_of_three(fine_plus_two, phase_inverted, ~half_ui);
  assign distance_next = sum_of_three(fine_plus_two, phase_inverted, ~ui_wide);

  assign use_next = ~distance[PHASE_BITS-1] & ~distance_past_half[PHASE_BITS-1];
  assign tie = use_next ? clamp_tie(distance_next) : clamp_tie(distance);
  assign start = edge_valid & ~started;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      detect_valid <= 1'b0;
      detect_start <= 1'b0;
      detect_counted <= 1'b0;
    end else begin
      detect_valid <= edge_valid & started;
      detect_start <= start;
      detect_counted <= edge_valid & started & edge_gate;
    end
  end

  always_ff @(posedge clk) begin
    detect_polarity <= edge_polarity;
    detect_tie <= tie;
    detect_index <= ideal_index + EDGE_INDEX_BITS'(use_next);
    detect_fine <= edge_fine;
  end

  // NCO STEP
  assign correction_wide = {{(PHASE_BITS-CORRECTION_BITS){phase_correction[CORRECTION_BITS-1]}}, phase_correction};
  assign step_test = sum_of_three(PHASE_BITS'(SLOT_PHASE + 2), phase_inverted, ~half_ui);
  assign step = ~step_test[PHASE_BITS-1];
  assign phase_hold = phase + correction_wide;
  assign phase_step = sum_of_three(phase, correction_wide, ui_wide);

  assign ui_sum = $signed({3'b000, unit_interval}) + ui_correction;

  always_comb begin
    if (ui_sum < $signed({3'b000, UI_MIN})) begin
      ui_next = UI_MIN;
    end else if (ui_sum[UI_BITS+2:UI_BITS] != 3'b000) begin
      ui_next = '1;
    end else begin
      ui_next = ui_sum[UI_BITS-1:0];
    end
  end

  // NCO START
  // The starting edge sets the phase to its own fine time and moves to the
  // next slot in the same cycle, with the unclamped initial unit interval.
  assign start_test = START_BITS'(SLOT_PHASE) - START_BITS'(fine_phase) - START_BITS'(ui_init[UI_BITS-1:1]);
  assign start_step = ~start_test[START_BITS-1];
  assign start_phase = START_BITS'(fine_phase) - START_BITS'(SLOT_PHASE) + (start_step ? START_BITS'(ui_init) : '0);
  assign start_ui = (ui_init < UI_MIN) ? UI_MIN : ui_init;

  // NCO STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      phase <= '0;
      unit_interval <= '0;
      ideal_index <= '0;
    end else if (clear) begin
      started <= 1'b0;
      phase <= '0;
      unit_interval <= '0;
      ideal_index <= '0;
    end else if (!slot_run) begin
      started <= 1'b0;
    end else if (start) begin
      started <= 1'b1;
      phase <= {{(PHASE_BITS-START_BITS){start_phase[START_BITS-1]}}, start_phase};
      unit_interval <= start_ui;
      ideal_index <= EDGE_INDEX_BITS'(start_step);
    end else if (started) begin
      phase <= step ? phase_step : phase_hold;
      unit_interval <= ui_next;
      ideal_index <= ideal_index + EDGE_INDEX_BITS'(step);
    end
  end

  // LOOP FILTER, FIRST STAGE
  // A stopped slot drops the corrections in flight at this stage. One already
  // in the second stage can only reach a restart or a stopped slot, and
  // neither applies a correction.
  assign tie_signed = detect_tie;
  assign gain_p_low = {1'b0, gain_p[GAIN_BITS/2-1:0]};
  assign gain_p_high = {1'b0, gain_p[GAIN_BITS-1:GAIN_BITS/2]};
  assign gain_i_low = {1'b0, gain_i[GAIN_BITS/2-1:0]};
  assign gain_i_high = {1'b0, gain_i[GAIN_BITS-1:GAIN_BITS/2]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filter_valid <= 1'b0;
    end else begin
      filter_valid <= detect_valid & slot_run & ~clear;
    end
  end

  always_ff @(posedge clk) begin
    product_p_low <= tie_signed * gain_p_low;
    product_p_high <= tie_signed * gain_p_high;
    product_i_low <= tie_signed * gain_i_low;
    product_i_high <= tie_signed * gain_i_high;
  end

  // LOOP FILTER, SECOND STAGE
  assign product_p = {{(PRODUCT_BITS-PART_BITS){product_p_low[PART_BITS-1]}}, product_p_low} + {product_p_high[PRODUCT_BITS-GAIN_BITS/2-1:0], {(GAIN_BITS/2){1'b0}}};
  assign product_i = {{(PRODUCT_BITS-PART_BITS){product_i_low[PART_BITS-1]}}, product_i_low} + {product_i_high[PRODUCT_BITS-GAIN_BITS/2-1:0], {(GAIN_BITS/2){1'b0}}};
  assign phase_step_size = product_p >>> gain_p_shift;
  assign ui_step_size = product_i >>> gain_i_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_correction <= -CORRECTION_BITS'(SLOT_PHASE);
      ui_correction <= '0;
    end else if (filter_valid) begin
      phase_correction <= phase_step_size - CORRECTION_BITS'(SLOT_PHASE);
      ui_correction <= ui_step_size;
    end else begin
      phase_correction <= -CORRECTION_BITS'(SLOT_PHASE);
      ui_correction <= '0;
    end
  end

endmodule
