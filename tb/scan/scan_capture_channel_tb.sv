// Shift, capture and shift of the tia_channel netlist through all of its chains.
`timescale 1ns/1ps

module scan_capture_channel_tb;

  localparam int CHAINS = 8;
  localparam int INPUTS = 115;
  localparam int MAX_STEPS = 4096;
  localparam time PERIOD = 40ns;                        // clk_shift

  logic              clk;
  logic              rst_n;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [MAX_STEPS];
  logic [INPUTS-1:0] held [1];
  int                steps;
  int                capture;
  int                file;
  string             pattern_file;
  string             input_file;
  string             result_file;

  // FUNCTIONAL INPUTS
  // Held at one value for the whole run.
  logic        tdc_valid;
  logic        tdc_edge;
  logic [7:0]  tdc_code;
  logic [39:0] tb_time;
  logic        acq_run;
  logic        acq_gate;
  logic        acq_clear;
  logic        reg_req;
  logic        reg_write;
  logic [10:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        bist_en;
  logic        bist_port_b;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [8:0]  bist_addr;
  logic        bist_data;
  logic        bist_check;
  logic        bist_clear;

  assign {tdc_valid, tdc_edge, tdc_code, tb_time, acq_run, acq_gate, acq_clear, reg_req, reg_write, reg_addr,
          reg_wdata, bist_en, bist_port_b, bist_men, bist_wen, bist_ren, bist_addr, bist_data, bist_check,
          bist_clear} = held[0];

  tia_channel dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (1'b1),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .tdc_valid  (tdc_valid),
    .tdc_edge   (tdc_edge),
    .tdc_code   (tdc_code),
    .tb_time    (tb_time),
    .acq_run    (acq_run),
    .acq_gate   (acq_gate),
    .acq_clear  (acq_clear),
    .acq_busy   (),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (),
    .reg_err    (),
    .reg_rdata  (),
    .bist_en    (bist_en),
    .bist_port_b(bist_port_b),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_check (bist_check),
    .bist_clear (bist_clear),
    .bist_fail  ()
  );

`ifdef SCAN_REFERENCE
  `include "scan_reference_state.svh"
`endif

  initial begin
    if (!$value$plusargs("patterns=%s", pattern_file) || !$value$plusargs("inputs=%s", input_file)
        || !$value$plusargs("results=%s", result_file) || !$value$plusargs("steps=%d", steps)
        || !$value$plusargs("capture=%d", capture)) begin
      $fatal(1, "scan capture: +patterns, +inputs, +results, +steps and +capture are needed");
    end
    $readmemb(pattern_file, pattern, 0, steps - 1);
    $readmemb(input_file, held, 0, 0);
    file = $fopen(result_file, "w");

    // RESET
    clk = 1'b0;
    rst_n = 1'b0;
    scan_en = 1'b1;
    scan_in = '0;
    #(2 * PERIOD);
    rst_n = 1'b1;
    #(PERIOD);

    // SHIFT, CAPTURE AND SHIFT
    // The record of step n holds the chains after n cycles. scan_en is low for the cycle
    // after step +capture.
    for (int step = 0; step < steps; step++) begin
      $fwrite(file, "%b\n", scan_out);
      scan_in = pattern[step];
      scan_en = step != capture;

`ifdef SCAN_REFERENCE
      // The netlist before scan insertion has no chains, so its flops take the loaded state
      // here and are recorded after the capture.
      if (step == capture) begin
        deposit_state();
      end
      if (step == capture + 1) begin
        record_state();
      end
`endif

      #(PERIOD / 4);
      clk = 1'b1;
      #(PERIOD / 2);
      clk = 1'b0;
      #(PERIOD / 4);
    end
    $fclose(file);
    $finish;
  end

endmodule
