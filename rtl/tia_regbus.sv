// Host register decoder, top registers and channel access control.
module tia_regbus
  import tia_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // HOST REQUEST FROM THE BRIDGE
  input  logic                      host_request,
  input  logic                      host_write,
  input  logic [HOST_ADDR_BITS-1:0] host_address,
  input  logic [31:0]               host_wdata,
  output logic                      host_ack,
  output logic                      host_error,
  output logic [31:0]               host_rdata,

  // TIME BASE AND SEQUENCER
  input  logic [TIME_BITS-1:0]      time_count,
  input  logic [1:0]                sequencer_state,
  input  logic                      acquisition_done,
  input  logic                      clear_done,
  output logic                      arm,
  output logic                      clear,
  output logic                      abort,
  output logic [TIME_BITS-1:0]      gate_start,
  output logic [31:0]               gate_length,
  output logic [3:0]                channel_enable,

  // MEMORY BIST
  input  logic                      bist_running,
  input  logic                      bist_done,
  input  logic                      bist_finished,
  input  logic [11:0]               bist_fail,          // bit 3K+M for channel K, memory M
  output logic                      bist_start,

  // CHANNEL REGISTER BUS
  output logic [3:0]                channel_request,
  input  logic [3:0]                channel_ack,
  input  logic [3:0]                channel_error,
  input  logic [3:0][31:0]          channel_rdata,

  output logic                      irq_level
);

  localparam logic [31:0] ID_VALUE = 32'h5449_4101;

  localparam logic [11:0] WORD_ID = 12'h000;
  localparam logic [11:0] WORD_CTRL = 12'h001;
  localparam logic [11:0] WORD_STATUS = 12'h002;
  localparam logic [11:0] WORD_IRQ_STATUS = 12'h003;
  localparam logic [11:0] WORD_IRQ_ENABLE = 12'h004;
  localparam logic [11:0] WORD_TIME_LO = 12'h005;
  localparam logic [11:0] WORD_TIME_HI = 12'h006;
  localparam logic [11:0] WORD_GATE_START_LO = 12'h007;
  localparam logic [11:0] WORD_GATE_START_HI = 12'h008;
  localparam logic [11:0] WORD_GATE_LENGTH = 12'h009;
  localparam logic [11:0] WORD_CH_ENABLE = 12'h00A;
  localparam logic [11:0] WORD_BIST_CTRL = 12'h00B;
  localparam logic [11:0] WORD_BIST_STATUS = 12'h00C;

  logic [3:0]               window;
  logic [11:0]              top_word;
  logic [REG_ADDR_BITS-1:0] channel_word;
  logic [1:0]               channel_index;
  logic                     top_hit;
  logic                     channel_hit;
  logic                     idle;                   // sequencer idle and BIST stopped
  logic                     idle_only;
  logic                     forward;
  logic [2:0]               command;
  logic                     several_commands;
  logic                     top_error;
  logic [31:0]              top_rdata;
  logic                     top_write;
  logic                     waiting;
  logic [1:0]               selected;
  logic [2:0]               irq_status;
  logic [2:0]               irq_enable;
  logic [7:0]               time_high;

  // DECODE
  assign window = host_address[15:12];
  assign top_word = host_address[11:0];
  assign channel_word = host_address[REG_ADDR_BITS-1:0];
  assign channel_index = window[1:0];
  assign top_hit = window == 4'd0;
  assign channel_hit = window[3:2] == 2'b01 && !host_address[11];
  assign idle = sequencer_state == 2'd0 && !bist_running;
  assign idle_only = channel_word < 11'h480 || (channel_word >= 11'h500 && channel_word <= 11'h503);
  assign forward = host_request && channel_hit && (idle || !idle_only);

  assign command = host_wdata[2:0];
  assign several_commands = (command[0] && command[1]) || (command[0] && command[2]) || (command[1] && command[2]);

  // TOP REGISTER ACCESS
  always_comb begin
    top_error = host_write;
    top_rdata = '0;
    case (top_word)
      WORD_ID: begin
        top_rdata = ID_VALUE;
      end
      WORD_CTRL: begin
        top_error = host_write && (several_commands || ((command[0] || command[1]) && !idle));
      end
      WORD_STATUS: begin
        top_rdata = {27'd0, bist_running, 2'd0, sequencer_state};
      end
      WORD_IRQ_STATUS: begin
        top_error = 1'b0;
        top_rdata = {29'd0, irq_status};
      end
      WORD_IRQ_ENABLE: begin
        top_error = 1'b0;
        top_rdata = {29'd0, irq_enable};
      end
      WORD_TIME_LO: begin
        top_rdata = time_count[31:0];
      end
      WORD_TIME_HI: begin
        top_rdata = {24'd0, time_high};
      end
      WORD_GATE_START_LO: begin
        top_error = 1'b0;
        top_rdata = gate_start[31:0];
      end
      WORD_GATE_START_HI: begin
        top_error = 1'b0;
        top_rdata = {24'd0, gate_start[TIME_BITS-1:32]};
      end
      WORD_GATE_LENGTH: begin
        top_error = 1'b0;
        top_rdata = gate_length;
      end
      WORD_CH_ENABLE: begin
        top_error = 1'b0;
        top_rdata = {28'd0, channel_enable};
      end
      WORD_BIST_CTRL: begin
        top_error = host_write && host_wdata[0] && !idle;
      end
      WORD_BIST_STATUS: begin
        top_rdata = {4'd0, bist_fail, 13'd0, |bist_fail, bist_done, bist_running};
      end
      default: begin
        top_error = 1'b1;
      end
    endcase
  end

  assign top_write = host_request && top_hit && host_write && !top_error;

  // RESPONSE
  always_comb begin
    if (waiting) begin
      host_ack = channel_ack[selected];
      host_error = channel_error[selected];
      host_rdata = channel_rdata[selected];
    end else begin
      host_ack = host_request && !forward;
      host_error = !top_hit || top_error;
      host_rdata = top_rdata;
    end
  end

  // CHANNEL REQUEST
  always_comb begin
    channel_request = '0;
    channel_request[channel_index] = forward;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      selected <= '0;
    end else begin
      if (forward) begin
        waiting <= 1'b1;
        selected <= channel_index;
      end else if (channel_ack[selected]) begin
        waiting <= 1'b0;
      end
    end
  end

  // TOP REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_start <= '0;
      gate_length <= '0;
      channel_enable <= 4'hF;
      irq_enable <= '0;
      irq_status <= '0;
      time_high <= '0;
      irq_level <= 1'b0;
    end else begin
      if (top_write && top_word == WORD_GATE_START_LO) begin
        gate_start[31:0] <= host_wdata;
      end
      if (top_write && top_word == WORD_GATE_START_HI) begin
        gate_start[TIME_BITS-1:32] <= host_wdata[7:0];
      end
      if (top_write && top_word == WORD_GATE_LENGTH) begin
        gate_length <= host_wdata;
      end
      if (top_write && top_word == WORD_CH_ENABLE) begin
        channel_enable <= host_wdata[3:0];
      end
      if (top_write && top_word == WORD_IRQ_ENABLE) begin
        irq_enable <= host_wdata[2:0];
      end

      // Events win over a write-one-to-clear in the same cycle
      if (top_write && top_word == WORD_IRQ_STATUS) begin
        irq_status <= (irq_status & ~host_wdata[2:0]) | {clear_done, bist_finished, acquisition_done};
      end else begin
        irq_status <= irq_status | {clear_done, bist_finished, acquisition_done};
      end

      if (host_request && top_hit && !host_write && top_word == WORD_TIME_LO) begin
        time_high <= time_count[TIME_BITS-1:32];
      end

      irq_level <= |(irq_status & irq_enable);
    end
  end

  // COMMANDS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arm <= 1'b0;
      clear <= 1'b0;
      abort <= 1'b0;
      bist_start <= 1'b0;
    end else begin
      arm <= top_write && top_word == WORD_CTRL && command[0];
      clear <= top_write && top_word == WORD_CTRL && command[1];
      abort <= top_write && top_word == WORD_CTRL && command[2];
      bist_start <= top_write && top_word == WORD_BIST_CTRL && host_wdata[0];
    end
  end

endmodule
