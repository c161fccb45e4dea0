// Testbench of memory BIST against SRAM cell faults that the SRAM models inject.
module tia_bist_fault_tb;

  import tia_pkg::*;

  localparam int OKAY = 0;

  // TOP REGISTER WORDS
  localparam int IRQ_STATUS = 'h003;
  localparam int IRQ_ENABLE = 'h004;
  localparam int BIST_CTRL = 'h00B;
  localparam int BIST_STATUS = 'h00C;

  localparam real HCLK_PERIOD_NS = 20.0;
  localparam int  BIST_LIMIT = 11_000;                  // clk_meas cycles, 10,261 nominal

  // CLOCKS
  real  period_ns = 8.503;
  logic clk_meas = 1'b0;
  logic hclk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk_meas = ~clk_meas;
  end

  initial begin
    #3.3;
    forever #(HCLK_PERIOD_NS / 2.0) hclk = ~hclk;
  end

  // DEVICE UNDER TEST
  logic        rst_meas_n = 1'b0;
  logic        hresetn = 1'b0;
  logic [SCAN_PORTS-1:0] scan_out;
  logic        scan_phase;
  logic        irq;

  logic        hsel;
  logic [31:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [2:0]  hburst;
  logic [3:0]  hprot;
  logic        hmastlock;
  logic [31:0] hwdata;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;

  tia_top dut (
    .clk_meas   (clk_meas),
    .rst_meas_n (rst_meas_n),
    .tdc0_valid (1'b0),
    .tdc0_edge  (1'b0),
    .tdc0_code  (8'h0),
    .tdc1_valid (1'b0),
    .tdc1_edge  (1'b0),
    .tdc1_code  (8'h0),
    .tdc2_valid (1'b0),
    .tdc2_edge  (1'b0),
    .tdc2_code  (8'h0),
    .tdc3_valid (1'b0),
    .tdc3_edge  (1'b0),
    .tdc3_code  (8'h0),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hburst     (hburst),
    .hprot      (hprot),
    .hmastlock  (hmastlock),
    .hwdata     (hwdata),
    .hready     (hreadyout),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .hrdata     (hrdata),
    .irq        (irq),
    .clk_test   (1'b0),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    ('0),
    .scan_out   (scan_out),
    .scan_phase (scan_phase)
  );

  tia_ahb_master master (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hburst    (hburst),
    .hprot     (hprot),
    .hmastlock (hmastlock),
    .hwdata    (hwdata),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata)
  );

  // CHECKS
  int errors = 0;
  int checks = 0;

  function automatic void fail(input string text);
    errors++;
    $display("%t ERROR %s", $realtime, text);
  endfunction

  task automatic expect_equal(input string what, input logic [31:0] got, input logic [31:0] want);
    checks++;
    if (got !== want)
      fail($sformatf("%s: expected 0x%08h, got 0x%08h", what, want, got));
  endtask

  task automatic reg_write(input int word, input logic [31:0] data);
    int resp;
    master.write(32'(word) << 2, data, resp);
    checks++;
    if (resp != OKAY)
      fail($sformatf("write of word 0x%03h not answered with OKAY", word));
  endtask

  task automatic reg_read(input int word, output logic [31:0] data);
    int resp;
    master.read(32'(word) << 2, data, resp);
    checks++;
    if (resp != OKAY)
      fail($sformatf("read of word 0x%03h not answered with OKAY", word));
  endtask

  // FAULTY SRAMS
  // Each +sram_faultN names one macro by its place, such as u_channel2.u_sum_ram. Its fail
  // flag in BIST_STATUS is bit 3K+M of 27:16, M being 0 for the histogram, 1 for the sums and
  // 2 for the counts.
  function automatic int find(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return i;
    return -1;
  endfunction

  function automatic logic [11:0] faulty_srams();
    string       names [3] = '{"u_hist_ram", "u_sum_ram", "u_count_ram"};
    string       text;
    logic [11:0] flags = '0;
    for (int n = 0; n < 12; n++) begin
      int place;
      int channel;
      int memory = -1;
      if (!$value$plusargs($sformatf("sram_fault%0d=%%s", n), text))
        continue;
      place = find(text, "u_channel");
      channel = place < 0 ? -1 : int'(text.getc(place + 9)) - int'("0");
      for (int m = 0; m < 3; m++)
        if (find(text, names[m]) >= 0)
          memory = m;
      if (channel < 0 || channel > 3 || memory < 0)
        fail($sformatf("sram_fault%0d=%s names no SRAM of a channel", n, text));
      else if (flags[3 * channel + memory])
        fail($sformatf("sram_fault%0d=%s: a second fault in one SRAM", n, text));
      else
        flags[3 * channel + memory] = 1'b1;
    end
    return flags;
  endfunction

  // RUN
  longint meas_cycles = 0;

  always @(posedge clk_meas)
    meas_cycles <= meas_cycles + 1;

  initial begin
    logic [11:0] flags;
    logic [31:0] data;
    logic [31:0] want;
    longint      start;

    $timeformat(-9, 1, " ns", 12);
    flags = faulty_srams();
    $display("BIST with faults in SRAMs 0x%03h (bit 3K+M for channel K, memory M)", flags);

    // resets, hresetn first
    repeat (4) @(posedge hclk);
    @(posedge hclk);
    #1.0 hresetn = 1'b1;
    @(posedge clk_meas);
    #(period_ns / 3.0) rst_meas_n = 1'b1;
    #200.0;

    reg_write(IRQ_ENABLE, 32'h2);
    reg_write(BIST_CTRL, 32'h1);
    start = meas_cycles;
    reg_read(BIST_STATUS, data);
    checks++;
    if (data[1:0] != 2'b01)
      fail($sformatf("BIST_STATUS 0x%08h while BIST runs", data));

    while (irq !== 1'b1 && meas_cycles < start + BIST_LIMIT)
      @(posedge clk_meas);
    checks++;
    if (irq !== 1'b1)
      fail($sformatf("no BIST done interrupt within %0d cycles", BIST_LIMIT));
    $display("BIST done after %0d cycles", meas_cycles - start);

    want = {4'h0, flags, 13'h0, |flags, 2'b10};
    reg_read(BIST_STATUS, data);
    expect_equal("BIST_STATUS after BIST", data, want);
    reg_read(IRQ_STATUS, data);
    expect_equal("IRQ_STATUS after BIST", data, 32'h2);
    reg_write(IRQ_STATUS, 32'h2);
    master.cycles(8);
    checks++;
    if (irq !== 1'b0)
      fail("irq still high after IRQ_STATUS was cleared");

    errors += master.protocol_errors;
    $display("checks %0d, errors %0d (AHB protocol %0d)", checks, errors, master.protocol_errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  // WATCHDOG
  initial begin
    #500_000.0;
    $display("BENCH FAIL watchdog: the run did not finish in 500 us of simulated time");
    $finish;
  end

endmodule
