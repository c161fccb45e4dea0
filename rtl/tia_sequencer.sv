// Acquisition sequencer with clear, arm, gate window and drain.
module tia_sequencer
  import tia_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 arm,
  input  logic                 clear,
  input  logic                 abort,
  input  logic [TIME_BITS-1:0] time_count,
  input  logic [TIME_BITS-1:0] gate_start,
  input  logic [31:0]          gate_length,
  input  logic [3:0]           channel_enable,
  input  logic [3:0]           channel_busy,
  output logic [1:0]           state,
  output logic [3:0]           run,                // for time_count of this cycle
  output logic [3:0]           gate,               // for time_count of this cycle
  output logic                 clear_pulse,
  output logic                 acquisition_done,
  output logic                 clear_done
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] CLEARING = 2'd1;
  localparam logic [1:0] ARMED = 2'd2;
  localparam logic [1:0] DRAINING = 2'd3;

  localparam logic [4:0] DRAIN_CYCLES = 5'd31;     // 32 cycles in DRAINING
  localparam logic [4:0] BUSY_HOLDOFF = 5'd7;      // acq_busy arrives within 5 cycles

  localparam int HALF = TIME_BITS / 2;

  logic [1:0]           state_next;
  logic                 arming;                    // first armed cycle, offset half formed
  logic                 carry;                     // from the low half of offset at the arm
  logic [TIME_BITS-1:0] offset;                    // time_count - GATE_START while armed
  logic [31:0]          length;
  logic [32:0]          length_less;               // GATE_LENGTH - 1, negative when empty
  logic [3:0]           enabled;
  logic [4:0]           count;
  logic                 window_end;
  logic                 window_next;

  // WINDOW POSITION
  // The arm subtracts GATE_START in two halves over two cycles, so the window
  // is taken from the second cycle after the arm. The gate of the next cycle
  // compares offset with GATE_LENGTH - 1, and an offset of all ones is the
  // cycle before the window start.
  assign window_end = offset == {{(TIME_BITS-32){1'b0}}, length};
  assign window_next = !length_less[32] && (&offset || (offset[TIME_BITS-1:32] == '0 && offset[31:0] < length_less[31:0]));

  // STATE
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (clear) begin
          state_next = CLEARING;
        end else if (arm) begin
          state_next = ARMED;
        end
      end
      CLEARING: begin
        if (count == '0 && channel_busy == '0) begin
          state_next = IDLE;
        end
      end
      ARMED: begin
        if (abort || (window_end && !arming)) begin
          state_next = DRAINING;
        end
      end
      default: begin
        if (count == '0) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      arming <= 1'b0;
      carry <= 1'b0;
      offset <= '0;
      length <= '0;
      length_less <= '0;
      enabled <= '0;
      count <= '0;
      run <= '0;
      gate <= '0;
      clear_pulse <= 1'b0;
      acquisition_done <= 1'b0;
      clear_done <= 1'b0;
    end else begin
      state <= state_next;

      arming <= arm;
      if (arm) begin
        {carry, offset[HALF-1:0]} <= {1'b0, time_count[HALF-1:0]} + {1'b0, ~gate_start[HALF-1:0]} + (HALF+1)'(3);
        offset[TIME_BITS-1:HALF] <= time_count[TIME_BITS-1:HALF] + ~gate_start[TIME_BITS-1:HALF];
        length <= gate_length;
        length_less <= {1'b0, gate_length} - 1'b1;
        enabled <= channel_enable;
      end else if (arming) begin
        offset[TIME_BITS-1:HALF] <= offset[TIME_BITS-1:HALF] + carry;
      end else if (state == ARMED) begin
        offset <= offset + 1'b1;
      end

      if (state != CLEARING && state_next == CLEARING) begin
        count <= BUSY_HOLDOFF;
      end else if (state != DRAINING && state_next == DRAINING) begin
        count <= DRAIN_CYCLES;
      end else if (count != '0) begin
        count <= count - 1'b1;
      end

      run <= (state_next == ARMED || state_next == DRAINING) ? (arm ? channel_enable : enabled) : '0;
      gate <= (state == ARMED && !arming && !abort && window_next) ? enabled : '0;
      clear_pulse <= state == IDLE && clear;
      acquisition_done <= state == DRAINING && state_next == IDLE;
      clear_done <= state == CLEARING && state_next == IDLE;
    end
  end

endmodule
