// Register slave of the channel, with its calibration table and configuration.
module tia_channel_regs
  import tia_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,
  input  logic                                  reg_req,
  input  logic                                  reg_write,
  input  logic [REG_ADDR_BITS-1:0]              reg_addr,
  input  logic [31:0]                           reg_wdata,
  output logic                                  reg_ack,
  output logic                                  reg_err,
  output logic [31:0]                           reg_rdata,
  output logic [CAL_ENTRIES-1:0][FINE_BITS-1:0] cal_base,
  output logic [CAL_ENTRIES-1:0][7:0]           cal_slope,
  output logic [3:0]                            hist_shift,
  output logic [GAIN_BITS-1:0]                  gain_p,
  output logic [GAIN_SHIFT_BITS-1:0]            gain_p_shift,
  output logic [GAIN_BITS-1:0]                  gain_i,
  output logic [GAIN_SHIFT_BITS-1:0]            gain_i_shift,
  output logic [UI_BITS-1:0]                    ui_init,
  output logic                                  cal_select,
  output logic [CAL_SEG_BITS-1:0]               cal_segment,
  input  logic [FINE_BITS-1:0]                  entry_base,
  input  logic [7:0]                            entry_slope,
  output logic                                  hist_read,
  output logic                                  hist_write,
  output logic                                  pattern_read,
  output logic                                  sum_write,
  output logic                                  count_write,
  output logic [HIST_ADDR_BITS-1:0]             host_addr,
  output logic [31:0]                           host_data,
  input  logic [31:0]                           hist_data,
  input  logic [31:0]                           sum_data,
  input  logic [COUNT_BITS-1:0]                 count_data,
  input  logic                                  started,
  input  logic                                  hist_full,
  input  logic                                  pattern_full,
  input  logic [UI_BITS-1:0]                    unit_interval,
  input  logic [31:0]                           edge_count,
  input  logic [47:0]                           tie_sum,
  input  logic [63:0]                           tie_square_sum,
  input  logic [TIE_BITS-1:0]                   tie_min,
  input  logic [TIE_BITS-1:0]                   tie_max,
  input  logic [TS_BITS-1:0]                    first_time,
  input  logic [TS_BITS-1:0]                    last_time
);

  localparam logic [31:0] GAIN_P_RESET = 32'h0000_0440;
  localparam logic [31:0] GAIN_I_RESET = 32'h0000_0801;
  localparam logic [31:0] UI_INIT_RESET = 32'h0004_0000;
  localparam logic [7:0]  SLOPE_IDENTITY = 8'd64;

  logic                     request;
  logic                     request_write;
  logic [REG_ADDR_BITS-1:0] request_addr;
  logic [31:0]              request_data;
  logic                     request_clk;
  logic                     access_data;
  logic                     access_done;
  logic                     pending;
  logic                     in_reset;
  logic                     table_answered;
  logic                     hist_commit;
  logic                     sum_commit;
  logic                     count_commit;

  logic                     is_hist;
  logic                     is_sum;
  logic                     is_count;
  logic                     is_cal;
  logic                     is_config;
  logic                     is_status;
  logic                     write_allowed;
  logic                     read_allowed;
  logic                     error;
  logic                     write_strobe;
  logic                     config_write;
  logic                     config_clk;
  logic                     gain_p_clk;
  logic                     gain_i_clk;
  logic                     ui_init_clk;
  logic [31:0]              status_value;
  logic [31:0]              read_value;

  // REQUEST REGISTERS
  // Every clock gate of this unit also opens during reset, so that its bank
  // resets in a simulator that sees no edge on rst_n at time zero.
  assign in_reset = ~rst_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
      access_data <= 1'b0;
      access_done <= 1'b0;
    end else begin
      request <= reg_req;
      access_data <= request;
      access_done <= access_data;
    end
  end

  tia_clock_gate u_request_gate (
    .clk       (clk),
    .enable    (reg_req | in_reset),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_write <= 1'b0;
      request_addr <= '0;
      request_data <= '0;
    end else begin
      request_write <= reg_write;
      request_addr <= reg_addr;
      request_data <= reg_wdata;
    end
  end

  assign pending = request | access_data | access_done;

  // TABLE WRITE COMMIT
  // A table write reaches its SRAM only at the clk_meas edge at which the bridge's answer
  // becomes final: reg_ack at edge P, the top's boundary register at P+1, the bridge's answer
  // register at P+2, and from P+3 on rst_meas_n no longer turns the answer into ERROR. The
  // commit flops, set at P+2 and cleared at once by the reset, make the SRAM write at P+3, so
  // a fall before that edge leaves the word and gives ERROR, and a later one gives OKAY with
  // the new word. Each table has its own commit flop, so that no decode of the request
  // address lies between the reset and a write enable.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_answered <= 1'b0;
      hist_commit <= 1'b0;
      sum_commit <= 1'b0;
      count_commit <= 1'b0;
    end else begin
      table_answered <= reg_ack & request_write & (is_hist | is_sum | is_count);
      hist_commit <= table_answered & is_hist;
      sum_commit <= table_answered & is_sum;
      count_commit <= table_answered & is_count;
    end
  end

  // DECODE
  assign is_hist = request_addr[10:9] == 2'b00;
  assign is_sum = request_addr[10:8] == 3'b010;
  assign is_count = request_addr[10:8] == 3'b011;
  assign is_cal = (request_addr[10:7] == 4'b1000) & ({1'b0, request_addr[6:0]} < 8'(CAL_ENTRIES));
  assign is_config = request_addr[10:2] == 9'h140;
  assign is_status = (request_addr[10:5] == 6'b101000) & (request_addr[4:0] >= 5'h04) & (request_addr[4:0] <= 5'h10);
  assign write_allowed = is_hist | is_sum | is_count | is_cal | is_config;
  assign read_allowed = write_allowed | is_status;
  assign error = request_write ? ~write_allowed : ~read_allowed;

  // MEMORY ACCESS
  assign write_strobe = request & request_write;
  assign hist_read = request & ~request_write & is_hist;
  assign pattern_read = request & ~request_write & (is_sum | is_count);
  assign hist_write = hist_commit;
  assign sum_write = sum_commit;
  assign count_write = count_commit;
  assign host_addr = request_addr[HIST_ADDR_BITS-1:0];
  assign host_data = request_data;
  assign cal_select = pending & is_cal;
  assign cal_segment = request_addr[CAL_SEG_BITS-1:0];

  // CALIBRATION TABLE
  for (genvar entry = 0; entry < CAL_ENTRIES; entry++) begin : g_cal
    localparam logic [FINE_BITS-1:0] BASE_IDENTITY = FINE_BITS'(entry * (4 << CAL_OFS_BITS));
    logic                 entry_write;
    logic                 entry_clk;
    logic [FINE_BITS-1:0] base;
    logic [7:0]           slope;

    assign entry_write = write_strobe & is_cal & (request_addr[CAL_SEG_BITS-1:0] == CAL_SEG_BITS'(entry));

    tia_clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_write | in_reset),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        base <= BASE_IDENTITY;
        slope <= SLOPE_IDENTITY;
      end else begin
        base <= request_data[FINE_BITS-1:0];
        slope <= request_data[23:16];
      end
    end

    assign cal_base[entry] = base;
    assign cal_slope[entry] = slope;
  end

  // CONFIGURATION
  assign config_write = write_strobe & is_config;

  tia_clock_gate u_config_gate (
    .clk       (clk),
    .enable    (in_reset | (config_write & (request_addr[1:0] == 2'd0))),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  tia_clock_gate u_gain_p_gate (
    .clk       (clk),
    .enable    (in_reset | (config_write & (request_addr[1:0] == 2'd1))),
    .scan_en   (scan_en),
    .gated_clk (gain_p_clk)
  );

  tia_clock_gate u_gain_i_gate (
    .clk       (clk),
    .enable    (in_reset | (config_write & (request_addr[1:0] == 2'd2))),
    .scan_en   (scan_en),
    .gated_clk (gain_i_clk)
  );

  tia_clock_gate u_ui_init_gate (
    .clk       (clk),
    .enable    (in_reset | (config_write & (request_addr[1:0] == 2'd3))),
    .scan_en   (scan_en),
    .gated_clk (ui_init_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      hist_shift <= '0;
    end else begin
      hist_shift <= request_data[3:0];
    end
  end

  always_ff @(posedge gain_p_clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_p <= GAIN_P_RESET[7:0];
      gain_p_shift <= GAIN_P_RESET[11:8];
    end else begin
      gain_p <= request_data[7:0];
      gain_p_shift <= request_data[11:8];
    end
  end

  always_ff @(posedge gain_i_clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_i <= GAIN_I_RESET[7:0];
      gain_i_shift <= GAIN_I_RESET[11:8];
    end else begin
      gain_i <= request_data[7:0];
      gain_i_shift <= request_data[11:8];
    end
  end

  always_ff @(posedge ui_init_clk or negedge rst_n) begin
    if (!rst_n) begin
      ui_init <= UI_INIT_RESET[UI_BITS-1:0];
    end else begin
      ui_init <= request_data[UI_BITS-1:0];
    end
  end

  // READ DATA
  always_comb begin
    case (request_addr[4:0])
      5'h00: status_value = {28'd0, hist_shift};
      5'h01: status_value = {20'd0, gain_p_shift, gain_p};
      5'h02: status_value = {20'd0, gain_i_shift, gain_i};
      5'h03: status_value = {8'd0, ui_init};
      5'h04: status_value = {29'd0, pattern_full, hist_full, started};
      5'h05: status_value = {8'd0, unit_interval};
      5'h06: status_value = edge_count;
      5'h07: status_value = tie_sum[31:0];
      5'h08: status_value = {{16{tie_sum[47]}}, tie_sum[47:32]};
      5'h09: status_value = tie_square_sum[31:0];
      5'h0a: status_value = tie_square_sum[63:32];
      5'h0b: status_value = {{(32-TIE_BITS){tie_min[TIE_BITS-1]}}, tie_min};
      5'h0c: status_value = {{(32-TIE_BITS){tie_max[TIE_BITS-1]}}, tie_max};
      5'h0d: status_value = first_time[31:0];
      5'h0e: status_value = {24'd0, first_time[TS_BITS-1:32]};
      5'h0f: status_value = last_time[31:0];
      default: status_value = {24'd0, last_time[TS_BITS-1:32]};
    endcase
  end

  always_comb begin
    if (is_hist) begin
      read_value = hist_data;
    end else if (is_sum) begin
      read_value = sum_data;
    end else if (is_count) begin
      read_value = {{(32-COUNT_BITS){1'b0}}, count_data};
    end else if (is_cal) begin
      read_value = {8'd0, entry_slope, 6'd0, entry_base};
    end else begin
      read_value = status_value;
    end
  end

  // RESPONSE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
      reg_err <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= access_done;
      reg_err <= access_done & error;
      reg_rdata <= (access_done & ~error & ~request_write) ? read_value : '0;
    end
  end

endmodule
