// Channel partition with the timestamp, PLL, jitter tables and statistics of one TDC stream.
module tia_channel
  import tia_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     tdc_valid,
  input  logic                     tdc_edge,
  input  logic [7:0]               tdc_code,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [39:0]              tb_time,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                     acq_run,
  input  logic                     acq_gate,
  input  logic                     acq_clear,
  output logic                     acq_busy,
  input  logic                     reg_req,
  input  logic                     reg_write,
  input  logic [REG_ADDR_BITS-1:0] reg_addr,
  input  logic [31:0]              reg_wdata,
  output logic                     reg_ack,
  output logic                     reg_err,
  output logic [31:0]              reg_rdata,
  input  logic                     bist_en,
  input  logic                     bist_port_b,
  input  logic                     bist_men,
  input  logic                     bist_wen,
  input  logic                     bist_ren,
  input  logic [8:0]               bist_addr,
  input  logic                     bist_data,
  input  logic                     bist_check,
  input  logic                     bist_clear,
  output logic [2:0]               bist_fail,
  input  logic                     test_mode,
  input  logic                     scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SCAN_CHAINS-1:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_CHAINS-1:0]   scan_out
);

  // ACQUISITION
  logic [COARSE_BITS-1:0]               slot_time;
  logic                                 slot_run;
  logic                                 slot_gate;
  logic                                 clear;
  logic                                 sweep_valid;
  logic [HIST_ADDR_BITS-1:0]            sweep_addr;

  // EDGE PIPELINE
  logic                                 port_valid;
  logic                                 port_polarity;
  logic [7:0]                           port_code;
  logic                                 edge_run;
  logic                                 edge_valid;
  logic                                 edge_polarity;
  logic                                 edge_gate;
  logic [FINE_BITS-1:0]                 edge_fine;
  logic                                 detect_valid;
  logic                                 detect_start;
  logic                                 detect_counted;
  logic                                 detect_polarity;
  logic [TIE_BITS-1:0]                  detect_tie;
  logic [EDGE_INDEX_BITS-1:0]           detect_index;
  logic [FINE_BITS-1:0]                 detect_fine;
  logic                                 update_valid;
  logic [HIST_ADDR_BITS-1:0]            update_bin;
  logic [PAT_ADDR_BITS-1:0]             update_index;
  logic [TIE_BITS-1:0]                  update_tie;
  logic [FINE_BITS-1:0]                 update_fine;

  // CONFIGURATION AND STATUS
  logic [CAL_ENTRIES-1:0][FINE_BITS-1:0] cal_base;
  logic [CAL_ENTRIES-1:0][7:0]          cal_slope;
  logic [3:0]                           hist_shift;
  logic [GAIN_BITS-1:0]                 gain_p;
  logic [GAIN_SHIFT_BITS-1:0]           gain_p_shift;
  logic [GAIN_BITS-1:0]                 gain_i;
  logic [GAIN_SHIFT_BITS-1:0]           gain_i_shift;
  logic [UI_BITS-1:0]                   ui_init;
  logic                                 cal_select;
  logic [CAL_SEG_BITS-1:0]              cal_segment;
  logic [FINE_BITS-1:0]                 entry_base;
  logic [7:0]                           entry_slope;
  logic                                 started;
  logic [UI_BITS-1:0]                   unit_interval;
  logic [31:0]                          edge_count;
  logic [47:0]                          tie_sum;
  logic [63:0]                          tie_square_sum;
  logic [TIE_BITS-1:0]                  tie_min;
  logic [TIE_BITS-1:0]                  tie_max;
  logic [TS_BITS-1:0]                   first_time;
  logic [TS_BITS-1:0]                   last_time;
  logic                                 hist_full;
  logic                                 pattern_full;
  logic                                 hist_saturated;
  logic                                 pattern_saturated;

  // HOST MEMORY ACCESS
  logic                                 hist_read;
  logic                                 hist_write;
  logic                                 pattern_read;
  logic                                 sum_write;
  logic                                 count_write;
  logic [HIST_ADDR_BITS-1:0]            host_addr;
  logic [31:0]                          host_data;
  logic [31:0]                          hist_data;
  logic [31:0]                          sum_data;
  logic [COUNT_BITS-1:0]                count_data;

  // MEMORY PORTS
  logic                                 hist_read_enable;
  logic [HIST_ADDR_BITS-1:0]            hist_read_addr;
  logic [31:0]                          hist_read_data;
  logic                                 hist_write_enable;
  logic [HIST_ADDR_BITS-1:0]            hist_write_addr;
  logic [31:0]                          hist_write_data;
  logic                                 pattern_read_enable;
  logic [PAT_ADDR_BITS-1:0]             pattern_read_addr;
  logic [31:0]                          sum_read_data;
  logic [COUNT_BITS-1:0]                count_read_data;
  logic                                 sum_write_enable;
  logic                                 count_write_enable;
  logic [PAT_ADDR_BITS-1:0]             pattern_write_addr;
  logic [31:0]                          sum_write_data;
  logic [COUNT_BITS-1:0]                count_write_data;

  // BIST
  logic                                 ram_bist_en;
  logic                                 hist_men_a;
  logic                                 hist_men_b;
  logic                                 pattern_men_a;
  logic                                 pattern_men_b;
  logic                                 ram_bist_wen;
  logic                                 ram_bist_ren;
  logic [HIST_ADDR_BITS-1:0]            ram_bist_addr;
  logic                                 ram_bist_data;
  logic [31:0]                          hist_dout_b;
  logic [31:0]                          sum_dout_b;
  logic [COUNT_BITS-1:0]                count_dout_b;

  // The flow stitches the scan chains, so the outputs stay low here. The
  // time base bits above the timestamp's coarse field are not needed.
  assign scan_out = '0;

  tia_acq_ctrl u_acq (
    .clk         (clk),
    .rst_n       (rst_n),
    .tb_time     (tb_time[COARSE_BITS-1:0]),
    .acq_run     (acq_run),
    .acq_gate    (acq_gate),
    .acq_clear   (acq_clear),
    .acq_busy    (acq_busy),
    .slot_time   (slot_time),
    .slot_run    (slot_run),
    .slot_gate   (slot_gate),
    .clear       (clear),
    .sweep_valid (sweep_valid),
    .sweep_addr  (sweep_addr)
  );

  tia_tdc_input u_tdc_input (
    .clk           (clk),
    .rst_n         (rst_n),
    .tdc_valid     (tdc_valid),
    .tdc_edge      (tdc_edge),
    .tdc_code      (tdc_code),
    .edge_valid    (port_valid),
    .edge_polarity (port_polarity),
    .edge_code     (port_code)
  );

  tia_timestamp u_timestamp (
    .clk           (clk),
    .rst_n         (rst_n),
    .port_valid    (port_valid),
    .port_polarity (port_polarity),
    .port_code     (port_code),
    .slot_run      (slot_run),
    .slot_gate     (slot_gate),
    .cal_base      (cal_base),
    .cal_slope     (cal_slope),
    .host_select   (cal_select),
    .host_segment  (cal_segment),
    .entry_base    (entry_base),
    .entry_slope   (entry_slope),
    .edge_run      (edge_run),
    .edge_valid    (edge_valid),
    .edge_polarity (edge_polarity),
    .edge_gate     (edge_gate),
    .edge_fine     (edge_fine)
  );

  tia_dpll u_dpll (
    .clk             (clk),
    .rst_n           (rst_n),
    .clear           (clear),
    .slot_run        (edge_run),
    .edge_valid      (edge_valid),
    .edge_polarity   (edge_polarity),
    .edge_gate       (edge_gate),
    .edge_fine       (edge_fine),
    .gain_p          (gain_p),
    .gain_p_shift    (gain_p_shift),
    .gain_i          (gain_i),
    .gain_i_shift    (gain_i_shift),
    .ui_init         (ui_init),
    .started         (started),
    .unit_interval   (unit_interval),
    .detect_valid    (detect_valid),
    .detect_start    (detect_start),
    .detect_counted  (detect_counted),
    .detect_polarity (detect_polarity),
    .detect_tie      (detect_tie),
    .detect_index    (detect_index),
    .detect_fine     (detect_fine)
  );

  tia_tie u_tie (
    .clk             (clk),
    .rst_n           (rst_n),
    .clear           (clear),
    .hist_shift      (hist_shift),
    .detect_valid    (detect_valid),
    .detect_start    (detect_start),
    .detect_counted  (detect_counted),
    .detect_polarity (detect_polarity),
    .detect_tie      (detect_tie),
    .detect_index    (detect_index),
    .detect_fine     (detect_fine),
    .update_valid    (update_valid),
    .update_bin      (update_bin),
    .update_index    (update_index),
    .update_tie      (update_tie),
    .update_fine     (update_fine)
  );

  tia_hist u_hist (
    .clk              (clk),
    .rst_n            (rst_n),
    .update_valid     (update_valid),
    .update_bin       (update_bin),
    .host_read        (hist_read),
    .host_write       (hist_write),
    .host_addr        (host_addr),
    .host_data        (host_data),
    .sweep_valid      (sweep_valid),
    .sweep_addr       (sweep_addr),
    .ram_read_enable  (hist_read_enable),
    .ram_read_addr    (hist_read_addr),
    .ram_read_data    (hist_read_data),
    .ram_write_enable (hist_write_enable),
    .ram_write_addr   (hist_write_addr),
    .ram_write_data   (hist_write_data),
    .read_data        (hist_data),
    .saturated        (hist_saturated)
  );

  tia_pattern u_pattern (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .update_valid           (update_valid),
    .update_index           (update_index),
    .update_tie             (update_tie),
    .host_read              (pattern_read),
    .host_sum_write         (sum_write),
    .host_count_write       (count_write),
    .host_addr              (host_addr[PAT_ADDR_BITS-1:0]),
    .host_data              (host_data),
    .sweep_valid            (sweep_valid),
    .sweep_addr             (sweep_addr),
    .ram_read_enable        (pattern_read_enable),
    .ram_read_addr          (pattern_read_addr),
    .ram_sum_read_data      (sum_read_data),
    .ram_count_read_data    (count_read_data),
    .ram_sum_write_enable   (sum_write_enable),
    .ram_count_write_enable (count_write_enable),
    .ram_write_addr         (pattern_write_addr),
    .ram_sum_write_data     (sum_write_data),
    .ram_count_write_data   (count_write_data),
    .sum_read_data          (sum_data),
    .count_read_data        (count_data),
    .saturated              (pattern_saturated)
  );

  tia_stats u_stats (
    .clk               (clk),
    .rst_n             (rst_n),
    .clear             (clear),
    .slot_time         (slot_time),
    .update_valid      (update_valid),
    .update_tie        (update_tie),
    .update_fine       (update_fine),
    .hist_saturated    (hist_saturated),
    .pattern_saturated (pattern_saturated),
    .edge_count        (edge_count),
    .tie_sum           (tie_sum),
    .tie_square_sum    (tie_square_sum),
    .tie_min           (tie_min),
    .tie_max           (tie_max),
    .first_time        (first_time),
    .last_time         (last_time),
    .hist_full         (hist_full),
    .pattern_full      (pattern_full)
  );

  tia_channel_regs u_regs (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_err        (reg_err),
    .reg_rdata      (reg_rdata),
    .cal_base       (cal_base),
    .cal_slope      (cal_slope),
    .hist_shift     (hist_shift),
    .gain_p         (gain_p),
    .gain_p_shift   (gain_p_shift),
    .gain_i         (gain_i),
    .gain_i_shift   (gain_i_shift),
    .ui_init        (ui_init),
    .cal_select     (cal_select),
    .cal_segment    (cal_segment),
    .entry_base     (entry_base),
    .entry_slope    (entry_slope),
    .hist_read      (hist_read),
    .hist_write     (hist_write),
    .pattern_read   (pattern_read),
    .sum_write      (sum_write),
    .count_write    (count_write),
    .host_addr      (host_addr),
    .host_data      (host_data),
    .hist_data      (hist_data),
    .sum_data       (sum_data),
    .count_data     (count_data),
    .started        (started),
    .hist_full      (hist_full),
    .pattern_full   (pattern_full),
    .unit_interval  (unit_interval),
    .edge_count     (edge_count),
    .tie_sum        (tie_sum),
    .tie_square_sum (tie_square_sum),
    .tie_min        (tie_min),
    .tie_max        (tie_max),
    .first_time     (first_time),
    .last_time      (last_time)
  );

  tia_bist_collar u_bist (
    .clk           (clk),
    .rst_n         (rst_n),
    .bist_en       (bist_en),
    .bist_port_b   (bist_port_b),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_check    (bist_check),
    .bist_clear    (bist_clear),
    .bist_fail     (bist_fail),
    .ram_bist_en   (ram_bist_en),
    .hist_men_a    (hist_men_a),
    .hist_men_b    (hist_men_b),
    .pattern_men_a (pattern_men_a),
    .pattern_men_b (pattern_men_b),
    .ram_bist_wen  (ram_bist_wen),
    .ram_bist_ren  (ram_bist_ren),
    .ram_bist_addr (ram_bist_addr),
    .ram_bist_data (ram_bist_data),
    .hist_data_a   (hist_data),
    .sum_data_a    (sum_data),
    .count_data_a  (count_data),
    .hist_dout_b   (hist_dout_b),
    .sum_dout_b    (sum_dout_b),
    .count_dout_b  (count_dout_b)
  );

  // MEMORIES
  tia_sram_512x32 u_hist_ram (
    .clk              (clk),
    .test_mode        (test_mode),
    .read_enable      (hist_read_enable),
    .read_addr        (hist_read_addr),
    .read_data        (hist_read_data),
    .write_enable     (hist_write_enable),
    .write_addr       (hist_write_addr),
    .write_data       (hist_write_data),
    .bist_en          (ram_bist_en),
    .bist_men_a       (hist_men_a),
    .bist_men_b       (hist_men_b),
    .bist_wen         (ram_bist_wen),
    .bist_ren         (ram_bist_ren),
    .bist_addr        (ram_bist_addr),
    .bist_data        (ram_bist_data),
    .bist_read_data_b (hist_dout_b)
  );

  tia_sram_256x32 u_sum_ram (
    .clk              (clk),
    .test_mode        (test_mode),
    .read_enable      (pattern_read_enable),
    .read_addr        (pattern_read_addr),
    .read_data        (sum_read_data),
    .write_enable     (sum_write_enable),
    .write_addr       (pattern_write_addr),
    .write_data       (sum_write_data),
    .bist_en          (ram_bist_en),
    .bist_men_a       (pattern_men_a),
    .bist_men_b       (pattern_men_b),
    .bist_wen         (ram_bist_wen),
    .bist_ren         (ram_bist_ren),
    .bist_addr        (ram_bist_addr[PAT_ADDR_BITS-1:0]),
    .bist_data        (ram_bist_data),
    .bist_read_data_b (sum_dout_b)
  );

  tia_sram_256x16 u_count_ram (
    .clk              (clk),
    .test_mode        (test_mode),
    .read_enable      (pattern_read_enable),
    .read_addr        (pattern_read_addr),
    .read_data        (count_read_data),
    .write_enable     (count_write_enable),
    .write_addr       (pattern_write_addr),
    .write_data       (count_write_data),
    .bist_en          (ram_bist_en),
    .bist_men_a       (pattern_men_a),
    .bist_men_b       (pattern_men_b),
    .bist_wen         (ram_bist_wen),
    .bist_ren         (ram_bist_ren),
    .bist_addr        (ram_bist_addr[PAT_ADDR_BITS-1:0]),
    .bist_data        (ram_bist_data),
    .bist_read_data_b (count_dout_b)
  );

endmodule
