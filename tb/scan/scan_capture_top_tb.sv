// Shift, capture and shift of the tia_top netlist on the staggered shift clocks.
`timescale 1ns/1ps

module scan_capture_top_tb;

  localparam int CHAINS = 35;
  localparam int INPUTS = 120;
  localparam int MAX_STEPS = 4096;
  localparam time TEST_PERIOD = 10ns;                   // clk_test

  logic              clk_test;
  logic              rst_meas_n;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic              scan_phase;
  logic [CHAINS-1:0] pattern [MAX_STEPS];
  logic [INPUTS-1:0] held [1];
  int                steps;
  int                capture;
  int                file;
  string             pattern_file;
  string             input_file;
  string             result_file;

  // FUNCTIONAL INPUTS
  // Held at one value for the whole run, the TDC pins of partitions 0 to 3 first.
  logic        tdc0_valid;
  logic        tdc0_edge;
  logic [7:0]  tdc0_code;
  logic        tdc1_valid;
  logic        tdc1_edge;
  logic [7:0]  tdc1_code;
  logic        tdc2_valid;
  logic        tdc2_edge;
  logic [7:0]  tdc2_code;
  logic        tdc3_valid;
  logic        tdc3_edge;
  logic [7:0]  tdc3_code;
  logic        hsel;
  logic [31:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [2:0]  hburst;
  logic [3:0]  hprot;
  logic        hmastlock;
  logic [31:0] hwdata;
  logic        hready;

  assign {tdc0_valid, tdc0_edge, tdc0_code, tdc1_valid, tdc1_edge, tdc1_code,
          tdc2_valid, tdc2_edge, tdc2_code, tdc3_valid, tdc3_edge, tdc3_code,
          hsel, haddr, htrans, hwrite, hsize, hburst, hprot, hmastlock, hwdata, hready} = held[0];

  tia_top dut (
    .clk_meas  (1'b0),
    .rst_meas_n(rst_meas_n),
    .tdc0_valid(tdc0_valid),
    .tdc0_edge (tdc0_edge),
    .tdc0_code (tdc0_code),
    .tdc1_valid(tdc1_valid),
    .tdc1_edge (tdc1_edge),
    .tdc1_code (tdc1_code),
    .tdc2_valid(tdc2_valid),
    .tdc2_edge (tdc2_edge),
    .tdc2_code (tdc2_code),
    .tdc3_valid(tdc3_valid),
    .tdc3_edge (tdc3_edge),
    .tdc3_code (tdc3_code),
    .hclk      (1'b0),
    .hresetn   (1'b1),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hburst    (hburst),
    .hprot     (hprot),
    .hmastlock (hmastlock),
    .hwdata    (hwdata),
    .hready    (hready),
    .hreadyout (),
    .hresp     (),
    .hrdata    (),
    .irq       (),
    .clk_test  (clk_test),
    .test_mode (1'b1),
    .scan_en   (scan_en),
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

    // RESET IN TEST MODE
    rst_meas_n = 1'b0;
    scan_en = 1'b1;
    scan_in = '0;
    #(4 * TEST_PERIOD + 2ns);
    rst_meas_n = 1'b1;

    // SHIFT, CAPTURE AND SHIFT
    // Step 0 comes before the first shift, and each later step 35 ns after a clk_shift0 edge
    // (seen on scan_phase), between the clk_shift3 edge and the next clk_shift0 edge. scan_out
    // is recorded first, so the record of step n holds the chains after n cycles. scan_en is
    // low for the one cycle after step +capture, so every group takes one capture edge.
    for (int step = 0; step < steps; step++) begin
      if (step > 0) begin
        @(scan_phase);
        #35ns;
      end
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
    end
    $fclose(file);
    $finish;
  end

endmodule
