// Scan shift of the tia_top netlist through every chain on the staggered shift clocks.
`timescale 1ns/1ps

module scan_shift_top_tb;

  localparam int CHAINS = 35;
  localparam int MAX_STEPS = 4096;
  localparam time TEST_PERIOD = 10ns;                   // clk_test

  logic              clk_test;
  logic              rst_meas_n;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic              scan_phase;
  logic [CHAINS-1:0] pattern [MAX_STEPS];
  int                steps;
  int                file;
  string             pattern_file;
  string             result_file;

  tia_top dut (
    .clk_meas  (1'b0),
    .rst_meas_n(rst_meas_n),
    .tdc0_valid(1'b0),
    .tdc0_edge (1'b0),
    .tdc0_code (8'd0),
    .tdc1_valid(1'b0),
    .tdc1_edge (1'b0),
    .tdc1_code (8'd0),
    .tdc2_valid(1'b0),
    .tdc2_edge (1'b0),
    .tdc2_code (8'd0),
    .tdc3_valid(1'b0),
    .tdc3_edge (1'b0),
    .tdc3_code (8'd0),
    .hclk      (1'b0),
    .hresetn   (1'b1),
    .hsel      (1'b0),
    .haddr     (32'd0),
    .htrans    (2'd0),
    .hwrite    (1'b0),
    .hsize     (3'd2),
    .hburst    (3'd0),
    .hprot     (4'd0),
    .hmastlock (1'b0),
    .hwdata    (32'd0),
    .hready    (1'b1),
    .hreadyout (),
    .hresp     (),
    .hrdata    (),
    .irq       (),
    .clk_test  (clk_test),
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .scan_phase(scan_phase)
  );

  initial begin
    clk_test = 1'b0;
    forever begin
      #(TEST_PERIOD / 2);
      clk_test = ~clk_test;
    end
  end

  initial begin
    if (!$value$plusargs("patterns=%s", pattern_file) || !$value$plusargs("results=%s", result_file)
        || !$value$plusargs("steps=%d", steps)) begin
      $fatal(1, "scan shift: +patterns, +results and +steps are needed");
    end
    $readmemb(pattern_file, pattern, 0, steps - 1);
    file = $fopen(result_file, "w");

    // RESET IN TEST MODE
    rst_meas_n = 1'b0;
    scan_in = '0;
    #(4 * TEST_PERIOD + 2ns);
    rst_meas_n = 1'b1;

    // SHIFT
    // clk_shift0 first rises at the third clk_test edge after the release, so step 0 is
    // taken before any shift. Each later step waits for a clk_shift0 edge (seen on
    // scan_phase) and 35 ns more, after the shift of clk_shift3 and before the next one of
    // clk_shift0.
    for (int step = 0; step < steps; step++) begin
      if (step > 0) begin
        @(scan_phase);
        #35ns;
      end
      $fwrite(file, "%b\n", scan_out);
      scan_in = pattern[step];
    end
    $fclose(file);
    $finish;
  end

endmodule
