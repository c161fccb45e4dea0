// Scan shift of the tia_channel netlist through all of its chains at once.
`timescale 1ns/1ps

module scan_shift_channel_tb;

  localparam int CHAINS = 8;
  localparam int MAX_STEPS = 4096;
  localparam time PERIOD = 40ns;                        // clk_shift

  logic              clk;
  logic              rst_n;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [MAX_STEPS];
  int                steps;
  int                file;
  string             pattern_file;
  string             result_file;

  tia_channel dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .tdc_valid  (1'b0),
    .tdc_edge   (1'b0),
    .tdc_code   (8'd0),
    .tb_time    (40'd0),
    .acq_run    (1'b0),
    .acq_gate   (1'b0),
    .acq_clear  (1'b0),
    .acq_busy   (),
    .reg_req    (1'b0),
    .reg_write  (1'b0),
    .reg_addr   (11'd0),
    .reg_wdata  (32'd0),
    .reg_ack    (),
    .reg_err    (),
    .reg_rdata  (),
    .bist_en    (1'b0),
    .bist_port_b(1'b0),
    .bist_men   (1'b0),
    .bist_wen   (1'b0),
    .bist_ren   (1'b0),
    .bist_addr  (9'd0),
    .bist_data  (1'b0),
    .bist_check (1'b0),
    .bist_clear (1'b0),
    .bist_fail  ()
  );

  initial begin
    if (!$value$plusargs("patterns=%s", pattern_file) || !$value$plusargs("results=%s", result_file)
        || !$value$plusargs("steps=%d", steps)) begin
      $fatal(1, "scan shift: +patterns, +results and +steps are needed");
    end
    $readmemb(pattern_file, pattern, 0, steps - 1);
    file = $fopen(result_file, "w");

    // RESET
    clk = 1'b0;
    rst_n = 1'b0;
    scan_in = '0;
    #(2 * PERIOD);
    rst_n = 1'b1;
    #(PERIOD);

    // SHIFT
    // scan_out is recorded ahead of each rising edge, so a chain of L flops returns
    // the bit of step n in the record of step n + L.
    for (int step = 0; step < steps; step++) begin
      scan_in = pattern[step];
      #(PERIOD / 4);
      $fwrite(file, "%b\n", scan_out);
      clk = 1'b1;
      #(PERIOD / 2);
      clk = 1'b0;
      #(PERIOD / 4);
    end
    $fclose(file);
    $finish;
  end

endmodule
