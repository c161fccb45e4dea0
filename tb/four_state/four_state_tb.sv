// Four-state reset check of the tia_top RTL: no control output may be unknown after reset.
`timescale 1ns/1ps

module four_state_tb;

  localparam int CHAINS = 35;
  localparam int CHECK_CYCLES = 200;                    // hclk cycles checked in each mode

  logic              clk_meas;
  logic              hclk;
  logic              clk_test;
  logic              rst_meas_n;
  logic              hresetn;
  logic              test_mode;
  logic              hreadyout;
  logic              hresp;
  logic [31:0]       hrdata;
  logic              irq;
  logic [CHAINS-1:0] scan_out;
  logic              scan_phase;
  int                unknown;
  int                checked;

  tia_top dut (
    .clk_meas  (clk_meas),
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
    .hclk      (hclk),
    .hresetn   (hresetn),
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
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata),
    .irq       (irq),
    .clk_test  (clk_test),
    .test_mode (test_mode),
    .scan_en   (1'b0),
    .scan_in   ('0),
    .scan_out  (scan_out),
    .scan_phase(scan_phase)
  );

  // CLOCKS
  initial begin
    clk_meas = 1'b0;
    forever #4.2515ns clk_meas = ~clk_meas;
  end

  initial begin
    hclk = 1'b0;
    forever #10ns hclk = ~hclk;
  end

  initial begin
    clk_test = 1'b0;
    forever #5ns clk_test = ~clk_test;
  end

  // CONTROL OUTPUTS
  // The partitions' outputs are probed on the top's nets that carry them.
  task automatic check(input string mode);
    logic [3:0]  busy;
    logic [3:0]  ack;
    logic [3:0]  error;
    logic [11:0] fail;
    busy = dut.acq_busy;
    ack = dut.reg_ack;
    error = dut.reg_err;
    fail = dut.bist_fail;
    checked++;
    if ($isunknown({hreadyout, hresp, irq, scan_phase, scan_out, busy, ack, error, fail})) begin
      unknown++;
      if (unknown <= 10) begin
        $display("four_state: %s at %0t: hreadyout %b hresp %b irq %b scan_phase %b scan_out %b acq_busy %b reg_ack %b reg_err %b bist_fail %b",
                 mode, $time, hreadyout, hresp, irq, scan_phase, scan_out, busy, ack, error, fail);
      end
    end
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);
    unknown = 0;
    checked = 0;

    // FUNCTIONAL MODE
    test_mode = 1'b0;
    rst_meas_n = 1'b0;
    hresetn = 1'b0;
    #95ns;
    rst_meas_n = 1'b1;
    hresetn = 1'b1;
    repeat (CHECK_CYCLES) begin
      @(negedge hclk);
      check("func");
    end

    // TEST MODE
    // test_mode changes only while rst_meas_n is low.
    rst_meas_n = 1'b0;
    #40ns;
    test_mode = 1'b1;
    #40ns;
    rst_meas_n = 1'b1;
    repeat (CHECK_CYCLES) begin
      @(negedge clk_test);
      check("test");
    end

    $display("four_state: %0d samples, %0d with an unknown control output", checked, unknown);
    $finish;
  end

endmodule
