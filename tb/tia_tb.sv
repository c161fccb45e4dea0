// Self-checking top-level testbench of Tabor-TIA.
module tia_tb;

  import tia_pkg::*;

  // RESPONSES OF THE MASTER
  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int ABORTED = 2;

  // TOP REGISTER WORDS
  localparam int ID = 'h000;
  localparam int CTRL = 'h001;
  localparam int STATUS = 'h002;
  localparam int IRQ_STATUS = 'h003;
  localparam int IRQ_ENABLE = 'h004;
  localparam int TIME_LO = 'h005;
  localparam int TIME_HI = 'h006;
  localparam int GATE_START_LO = 'h007;
  localparam int GATE_START_HI = 'h008;
  localparam int GATE_LENGTH = 'h009;
  localparam int CH_ENABLE = 'h00A;
  localparam int BIST_CTRL = 'h00B;
  localparam int BIST_STATUS = 'h00C;

  localparam logic [31:0] ID_VALUE = 32'h5449_4101;
  localparam logic [31:0] ARM = 32'h1;
  localparam logic [31:0] CLEAR = 32'h2;
  localparam logic [31:0] ABORT = 32'h4;

  // CHANNEL WORDS
  localparam int HIST = 'h000;
  localparam int PAT_SUM = 'h200;
  localparam int PAT_COUNT = 'h300;
  localparam int CAL = 'h400;
  localparam int CONFIG = 'h500;
  localparam int GAIN_P = 'h501;
  localparam int GAIN_I = 'h502;
  localparam int UI_INIT = 'h503;
  localparam int CH_STATUS = 'h504;
  localparam int UI = 'h505;
  localparam int EDGE_COUNT = 'h506;
  localparam int TIE_MIN = 'h50B;
  localparam int TIE_MAX = 'h50C;
  localparam int TS_FIRST_LO = 'h50D;
  localparam int TS_FIRST_HI = 'h50E;
  localparam int TS_LAST_LO = 'h50F;
  localparam int TS_LAST_HI = 'h510;
  localparam int RESULT_WORDS = 13;                     // 0x504 to 0x510

  localparam int CASE_WORDS = 512 + 256 + 256 + RESULT_WORDS;
  localparam real HCLK_PERIOD_NS = 20.0;

  // After rst_meas_n rises, a transfer completes once its address phase ends more than
  // WAKE_MEAS_CYCLES clk_meas periods later, or in the test modes at clk_shift0 edge
  // WAKE_SHIFT_EDGE or later. Earlier ones may end with ERROR, and in the test modes must.
  localparam real WAKE_MEAS_CYCLES = 13.0;
  localparam int  WAKE_SHIFT_EDGE = 11;

  // CLOCKS
  real period_ns = 8.503;
  logic clk_meas = 1'b0;
  logic hclk = 1'b0;
  logic clk_test = 1'b0;
  logic clk_test_on = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk_meas = ~clk_meas;
  end

  initial begin
    #3.3;
    forever #(HCLK_PERIOD_NS / 2.0) hclk = ~hclk;
  end

  initial begin
    forever begin
      wait (clk_test_on);
      #5.0 clk_test = 1'b1;
      #5.0 clk_test = 1'b0;
    end
  end

  // DEVICE UNDER TEST
  logic        rst_meas_n = 1'b0;
  logic        hresetn = 1'b0;
  logic        tdc_valid [4];
  logic        tdc_edge [4];
  logic [7:0]  tdc_code [4];
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [SCAN_PORTS-1:0] scan_in = '0;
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

  initial begin
    for (int k = 0; k < 4; k++) begin
      tdc_valid[k] = 1'b0;
      tdc_edge[k] = 1'b0;
      tdc_code[k] = 8'h0;
    end
  end

  // SHIFT CLOCK 0 OF THE BENCH
  // The divider's first flop rises at the third clk_test edge after test_mode and rst_meas_n
  // are both high and then every fourth edge, for two clk_test periods.
  int   test_edges = 0;
  logic shift_clock = 1'b0;
  real  shift_rise_ns = -1.0;

  always @(posedge clk_test or negedge test_mode or negedge rst_meas_n) begin
    if (!test_mode || !rst_meas_n) begin
      test_edges = 0;
      shift_clock = 1'b0;
    end else begin
      test_edges++;
      if (test_edges >= 3) begin
        shift_clock = (test_edges - 3) % 4 < 2;
        if ((test_edges - 3) % 4 == 0)
          shift_rise_ns = $realtime;
      end
    end
  end

  // In test modes the host port runs on clk_shift0, so the bench's master follows it.
  logic shift_bus = 1'b0;
  logic bus_clock;
  real  hclk_rise_ns = -1.0;

  assign bus_clock = shift_bus ? shift_clock : hclk;

  always @(posedge hclk)
    hclk_rise_ns = $realtime;

  tia_top dut (
    .clk_meas   (clk_meas),
    .rst_meas_n (rst_meas_n),
    .tdc0_valid (tdc_valid[0]),
    .tdc0_edge  (tdc_edge[0]),
    .tdc0_code  (tdc_code[0]),
    .tdc1_valid (tdc_valid[1]),
    .tdc1_edge  (tdc_edge[1]),
    .tdc1_code  (tdc_code[1]),
    .tdc2_valid (tdc_valid[2]),
    .tdc2_edge  (tdc_edge[2]),
    .tdc2_code  (tdc_code[2]),
    .tdc3_valid (tdc_valid[3]),
    .tdc3_edge  (tdc_edge[3]),
    .tdc3_code  (tdc_code[3]),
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
    .clk_test   (clk_test),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .scan_phase (scan_phase)
  );

  tia_ahb_master master (
    .hclk      (bus_clock),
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

  // TIME BASE OF THE BENCH
  // The domain leaves reset at the third rising edge after rst_meas_n rises, and the time base
  // reads 0 in the cycle after it, so the count starts at -3.
  longint meas_time = -3;                               // time base value of the present cycle
  longint window_first = -1;
  longint window_after = -1;
  real    window_start_ns = 0.0;
  real    window_end_ns = 0.0;

  always @(posedge clk_meas or negedge rst_meas_n) begin
    if (!rst_meas_n) begin
      meas_time <= -3;
    end else begin
      meas_time <= meas_time + 1;
      if (meas_time + 1 == window_first)
        window_start_ns = $realtime;
      if (meas_time + 1 == window_after)
        window_end_ns = $realtime;
    end
  end

  // EDGE STIMULUS
  localparam int STIM_OFF = 0;
  localparam int STIM_CASE = 1;
  localparam int STIM_RANDOM = 2;

  int          stim_mode = STIM_OFF;
  logic [3:0]  manual_lanes = 4'h0;                     // lanes that a run drives itself
  longint      stim_first = 0;
  longint      stim_last = -1;
  logic [47:0] case_stim [32768];

  logic [3:0]  random_mask = 4'h0;
  logic        random_dense = 1'b0;                     // an edge in every slot
  longint      count_first = 0;
  longint      count_after = 0;
  int          random_counts [4];
  longint      random_first_counted [4];
  longint      random_last_counted [4];

  // Pins change at the falling edge, so the slot of coarse time t is driven in the cycle where
  // the time base reads t and sampled at the edge that ends it. A random stream always starts
  // with an edge, which starts the PLL and is not counted.
  always @(negedge clk_meas) begin
    logic [9:0] lane;
    logic       valid;
    for (int k = 0; k < 4; k++) begin
      if (manual_lanes[k])
        continue;
      valid = 1'b0;
      lane = 10'h0;
      if (stim_mode == STIM_CASE && meas_time >= stim_first && meas_time <= stim_last) begin
        lane = case_stim[meas_time - stim_first][10 * k +: 10];
        valid = lane[9];
      end else if (stim_mode == STIM_RANDOM && random_mask[k] && meas_time >= stim_first && meas_time <= stim_last) begin
        valid = (meas_time == stim_first) || random_dense || ($urandom % 4 != 0);
        lane = {valid, 1'($urandom), 8'($urandom)};
        if (valid && meas_time > stim_first && meas_time >= count_first && meas_time < count_after) begin
          if (random_counts[k] == 0)
            random_first_counted[k] = meas_time;
          random_last_counted[k] = meas_time;
          random_counts[k]++;
        end
      end
      tdc_valid[k] = valid;
      tdc_edge[k] = valid ? lane[8] : 1'b0;
      tdc_code[k] = valid ? lane[7:0] : 8'h0;
    end
  end

  // CHECKS
  int errors = 0;
  int checks = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 60)
      $display("%t ERROR %s", $realtime, text);
  endtask

  task automatic finish_bench();
    errors += master.protocol_errors;
    $display("checks %0d, errors %0d (AHB protocol %0d)", checks, errors, master.protocol_errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  // HOST PORT OUTPUTS
  // Every AHB output comes from a register on hclk, or on clk_shift0 in test modes. A change is
  // noted and judged at the next falling edge of the bus clock, when the edge time is settled.
  real output_change_ns = -1.0;

  always @(hreadyout or hresp or hrdata)
    if (hresetn)
      output_change_ns = $realtime;

  always @(negedge bus_clock) begin
    real   rise_ns;
    string clock_name;
    rise_ns = shift_bus ? shift_rise_ns : hclk_rise_ns;
    clock_name = shift_bus ? "clk_shift0" : "hclk";
    if (output_change_ns >= 0.0 && output_change_ns != rise_ns)
      fail($sformatf("AHB output changed at %0.1f ns, away from the rising edge of %s at %0.1f ns", output_change_ns,
                     clock_name, rise_ns));
    output_change_ns = -1.0;
  end

  task automatic expect_equal(input string what, input logic [31:0] got, input logic [31:0] want);
    checks++;
    if (got !== want)
      fail($sformatf("%s: expected 0x%08h, got 0x%08h", what, want, got));
  endtask

  task automatic expect_true(input string what, input logic condition);
    checks++;
    if (condition !== 1'b1)
      fail(what);
  endtask

  function automatic string resp_name(input int resp);
    case (resp)
      OKAY: return "OKAY";
      ERROR: return "ERROR";
      default: return "no response";
    endcase
  endfunction

  // ADDRESSES
  function automatic logic [31:0] top_addr(input int word);
    return 32'(word) << 2;
  endfunction

  function automatic logic [31:0] channel_addr(input int channel, input int word);
    return (32'(4 + channel) << 14) | (32'(word) << 2);
  endfunction

  // REGISTER ACCESS
  // Every single access goes through one process, so that each call site stays small.
  logic        access_busy = 1'b0;
  logic        access_write = 1'b0;
  logic [31:0] access_addr = 32'h0;
  logic [31:0] access_data = 32'h0;
  int          access_want = OKAY;
  logic        access_compare = 1'b0;
  logic [31:0] access_expect = 32'h0;
  string       access_label = "";
  logic [31:0] access_rdata = 32'h0;

  initial begin
    forever begin
      int resp;
      wait (access_busy);
      if (access_write)
        master.write(access_addr, access_data, resp);
      else
        master.read(access_addr, access_rdata, resp);
      checks++;
      if (resp != access_want)
        fail($sformatf("%s of 0x%08h %s: expected %s, got %s", access_write ? "write" : "read", access_addr, access_label,
                       resp_name(access_want), resp_name(resp)));
      else if (access_compare)
        expect_equal(access_label, access_rdata, access_expect);
      access_busy = 1'b0;
    end
  end

  task automatic access(input logic write, input logic [31:0] addr, input logic [31:0] data, input int want,
                        input logic compare, input string label);
    access_write = write;
    access_addr = addr;
    access_data = data;
    access_want = want;
    access_compare = compare;
    access_expect = data;
    access_label = label;
    access_busy = 1'b1;
    wait (!access_busy);
  endtask

  task automatic reg_write(input logic [31:0] addr, input logic [31:0] data, input int want = OKAY);
    access(1'b1, addr, data, want, 1'b0, "");
  endtask

  task automatic reg_read(input logic [31:0] addr, output logic [31:0] data, input int want = OKAY);
    access(1'b0, addr, 32'h0, want, 1'b0, "");
    data = access_rdata;
  endtask

  task automatic reg_check(input logic [31:0] addr, input logic [31:0] want, input string what);
    access(1'b0, addr, want, OKAY, 1'b1, what);
  endtask

  // Reads count words from consecutive addresses into readback, several transfers in flight.
  logic [31:0] readback [4096];

  task automatic read_block(input logic [31:0] addr, input int count, input int offset);
    int done = 0;
    while (done < count) begin
      int batch = (count - done > 32) ? 32 : count - done;
      master.queue_count = 0;
      for (int i = 0; i < batch; i++)
        master.push(1'b0, addr + 32'((done + i) * 4), 32'h0, 3'd2);
      master.execute();
      for (int i = 0; i < batch; i++) begin
        checks++;
        if (master.queue_resp[i] != OKAY)
          fail($sformatf("read of 0x%08h: expected OKAY, got %s", addr + 32'((done + i) * 4), resp_name(master.queue_resp[i])));
        readback[offset + done + i] = master.queue_rdata[i];
      end
      done += batch;
    end
  endtask

  // RESETS
  task automatic reset_all();
    stim_mode = STIM_OFF;
    rst_meas_n = 1'b0;
    hresetn = 1'b0;
    repeat (4) @(posedge hclk);

    @(posedge hclk);
    #1.0 hresetn = 1'b1;

    @(posedge clk_meas);
    #(period_ns / 3.0) rst_meas_n = 1'b1;

    // The bridge takes transfers WAKE_MEAS_CYCLES clk_meas periods after release, which is
    // longer than 200 ns in the shift workload, where clk_meas runs at the 40 ns shift period.
    #((WAKE_MEAS_CYCLES * period_ns + 40.0 > 200.0) ? WAKE_MEAS_CYCLES * period_ns + 40.0 : 200.0);
  endtask

  // Capture mode with the host port on clk_shift0. A second rst_meas_n pulse gives the divider an
  // asserting edge of its reset, as in scan_shift.
  task automatic enter_capture_mode();
    clk_test_on = 1'b1;
    rst_meas_n = 1'b0;
    hresetn = 1'b0;
    repeat (4) @(posedge clk_test);
    test_mode = 1'b1;
    scan_en = 1'b0;
    shift_bus = 1'b1;
    output_change_ns = -1.0;
    @(negedge clk_test);
    rst_meas_n = 1'b1;

    repeat (2) @(negedge clk_test);
    rst_meas_n = 1'b0;
    repeat (2) @(negedge clk_test);
    hresetn = 1'b1;
    @(negedge clk_test);
    rst_meas_n = 1'b1;
    repeat (12) @(posedge shift_clock);
  endtask

  task automatic leave_capture_mode();
    hresetn = 1'b0;
    rst_meas_n = 1'b0;
    #50.0;
    test_mode = 1'b0;
    shift_bus = 1'b0;
    output_change_ns = -1.0;
    repeat (8) @(posedge clk_test);
    @(negedge clk_test);
    expect_true("scan_phase low after test mode", scan_phase === 1'b0);
    clk_test_on = 1'b0;
    reset_all();
  endtask

  // Returns at once if meas_time is already value or more, and else at the rising edge
  // that ends the cycle in which it reads value, before meas_time counts on. A pin driven at
  // the next falling edge therefore lies in slot value + 1.
  task automatic wait_meas(input longint value);
    while (meas_time < value)
      @(posedge clk_meas);
  endtask

  // SEQUENCER STEPS
  task automatic wait_irq_status(input int bit_index, input int limit);
    logic [31:0] data;
    int polls = 0;
    data = 32'h0;
    while (!data[bit_index] && polls < limit) begin
      reg_read(top_addr(IRQ_STATUS), data);
      polls++;
    end
    expect_true($sformatf("IRQ_STATUS bit %0d set within %0d polls", bit_index, limit), data[bit_index]);
  endtask

  task automatic clear_tables();
    reg_write(top_addr(CTRL), CLEAR);
    wait_irq_status(2, 200);
    reg_write(top_addr(IRQ_STATUS), 32'h4);
  endtask

  task automatic wait_idle(input int limit);
    logic [31:0] data;
    int polls = 0;
    data = 32'h7;
    while (data[2:0] != 3'd0 && polls < limit) begin
      reg_read(top_addr(STATUS), data);
      polls++;
    end
    expect_true($sformatf("sequencer idle within %0d polls", limit), data[2:0] == 3'd0);
  endtask

  task automatic wait_irq_pin(input logic level, input int limit);
    int count = 0;
    while (irq !== level && count < limit) begin
      @(negedge hclk);
      count++;
    end
    expect_true($sformatf("irq %0d within %0d hclk cycles", level, limit), irq === level);
  endtask

  // Gate window of the given length, starting margin cycles from now, armed at once.
  task automatic arm_window(input longint margin, input longint length, input logic [3:0] enable, output longint start);
    start = meas_time + margin;
    reg_write(top_addr(GATE_START_LO), start[31:0]);
    reg_write(top_addr(GATE_START_HI), {24'h0, start[39:32]});
    reg_write(top_addr(GATE_LENGTH), length[31:0]);
    reg_write(top_addr(CH_ENABLE), {28'h0, enable});
    reg_write(top_addr(CTRL), ARM);
    if (meas_time >= start - 32)
      fail($sformatf("arm finished at time base %0d, too close to the window at %0d", meas_time, start));
  endtask

  task automatic start_random(input logic [3:0] mask, input longint first, input longint last, input longint gate_first, input longint gate_after);
    for (int k = 0; k < 4; k++) begin
      random_counts[k] = 0;
      random_first_counted[k] = 0;
      random_last_counted[k] = 0;
    end
    random_mask = mask;
    stim_first = first;
    stim_last = last;
    count_first = gate_first;
    count_after = gate_after;
    stim_mode = STIM_RANDOM;
  endtask

  // MODEL CASES
  logic [31:0] case_params [16];
  logic [35:0] case_setup [8192];
  logic [35:0] case_expect [4096 + 64];

  task automatic load_case(input string name, output logic good);
    string prefix = {"tests/cases/", name};
    int setup_words;
    good = 1'b1;

    for (int i = 0; i < 16; i++)
      case_params[i] = 32'hFFFF_FFFF;
    for (int i = 0; i < 8192; i++)
      case_setup[i] = {4'hF, 32'h0};
    for (int i = 0; i < 4096 + 64; i++)
      case_expect[i] = {4'hF, 32'h0};
    for (int i = 0; i < 32768; i++)
      case_stim[i] = {8'hFF, 40'h0};

    $readmemh({prefix, "_params.hex"}, case_params);
    if (case_params[8] === 32'hFFFF_FFFF || case_params[1] == 0 || case_params[1] > 32768 || case_params[6] > 4096) begin
      fail($sformatf("case %s: %s_params.hex missing, short or out of range", name, prefix));
      good = 1'b0;
      return;
    end

    setup_words = 2 * int'(case_params[6]);
    if (setup_words > 0) begin
      $readmemh({prefix, "_setup.hex"}, case_setup);
      if (case_setup[setup_words - 1][35:32] != 4'h0) begin
        fail($sformatf("case %s: %s_setup.hex holds fewer than %0d words", name, prefix, setup_words));
        good = 1'b0;
      end
    end

    $readmemh({prefix, "_stim.hex"}, case_stim);
    if (case_stim[case_params[1] - 1][47:40] != 8'h0) begin
      fail($sformatf("case %s: %s_stim.hex holds fewer than %0d slots", name, prefix, case_params[1]));
      good = 1'b0;
    end

    $readmemh({prefix, "_expect.hex"}, case_expect);
    if (case_expect[4 * CASE_WORDS - 1][35:32] != 4'h0) begin
      fail($sformatf("case %s: %s_expect.hex holds fewer than %0d words", name, prefix, 4 * CASE_WORDS));
      good = 1'b0;
    end
  endtask

  function automatic string word_name(input int word);
    string names [RESULT_WORDS] = '{"STATUS", "UI", "EDGE_COUNT", "TIE_SUM_LO", "TIE_SUM_HI", "TIE_SQ_LO", "TIE_SQ_HI",
                                    "TIE_MIN", "TIE_MAX", "TS_FIRST_LO", "TS_FIRST_HI", "TS_LAST_LO", "TS_LAST_HI"};
    if (word < 512)
      return $sformatf("HIST[%0d]", word);
    if (word < 768)
      return $sformatf("PAT_SUM[%0d]", word - 512);
    if (word < 1024)
      return $sformatf("PAT_COUNT[%0d]", word - 768);
    return names[word - 1024];
  endfunction

  task automatic run_case(input string name);
    logic        good;
    longint      t0;
    longint      slots;
    longint      gate_start;
    longint      gate_length;
    logic [3:0]  enable;
    int          setup_count;
    logic [31:0] flags;
    logic [31:0] data;
    longint      hist_total;
    int          mismatches;

    load_case(name, good);
    if (!good)
      return;

    t0 = longint'(case_params[0]);
    slots = longint'(case_params[1]);
    gate_start = {24'h0, case_params[3][7:0], case_params[2]};
    gate_length = longint'(case_params[4]);
    enable = case_params[5][3:0];
    setup_count = int'(case_params[6]);
    flags = case_params[7];
    $display("CHECK case %s against the model: %0d slots from time base %0d, gate %0d for %0d cycles, channels 0x%h, %0d setup writes, HIST_SHIFT %0d",
             name, slots, t0, gate_start, gate_length, enable, setup_count, case_params[8]);

    reset_all();
    clear_tables();

    for (int i = 0; i < setup_count; i++)
      reg_write(case_setup[2 * i][31:0], case_setup[2 * i + 1][31:0]);
    reg_write(top_addr(GATE_START_LO), gate_start[31:0]);
    reg_write(top_addr(GATE_START_HI), {24'h0, gate_start[39:32]});
    reg_write(top_addr(GATE_LENGTH), gate_length[31:0]);
    reg_write(top_addr(CH_ENABLE), {28'h0, enable});

    // The last access of each channel before the arm is a table write where the case presets
    // the tables, and else a HIST read. Neither may leave a trace in the acquisition.
    for (int k = 0; k < 4; k++) begin
      logic [31:0] want = 32'h0;
      logic        table_last = 1'b0;
      for (int i = 0; i < setup_count; i++) begin
        logic [31:0] addr = case_setup[2 * i][31:0];
        if (addr[31:14] == 18'(4 + k))
          table_last = addr[12:2] < 11'(CAL);
        if (addr == channel_addr(k, HIST))
          want = case_setup[2 * i + 1][31:0];
      end
      if (!table_last)
        reg_check(channel_addr(k, HIST), want, $sformatf("case %s channel %0d HIST[0] read before the arm", name, k));
    end

    window_first = gate_start;
    window_after = gate_start + gate_length;
    stim_first = t0;
    stim_last = t0 + slots - 1;
    stim_mode = STIM_CASE;
    reg_write(top_addr(CTRL), ARM);
    if (meas_time >= t0 - 1) begin
      fail($sformatf("case %s: time base is %0d after ARM, past t0 - 1 = %0d; the case needs a later t0", name, meas_time, t0 - 1));
      stim_mode = STIM_OFF;
      return;
    end

    wait_meas(t0 + slots);
    stim_mode = STIM_OFF;
    if (!flags[0]) begin
      wait_meas(t0 + slots + 16);
      reg_write(top_addr(CTRL), ABORT);
    end
    wait_idle(2000);
    reg_read(top_addr(IRQ_STATUS), data);
    expect_true("IRQ_STATUS bit 0 set at the end of the acquisition", data[0]);

    mismatches = 0;
    hist_total = 0;
    for (int k = 0; k < 4; k++) begin
      read_block(channel_addr(k, HIST), 1024, 0);
      read_block(channel_addr(k, CH_STATUS), RESULT_WORDS, 1024);
      for (int i = 0; i < CASE_WORDS; i++) begin
        logic [31:0] want = case_expect[k * CASE_WORDS + i][31:0];
        checks++;
        if (readback[i] !== want) begin
          mismatches++;
          fail($sformatf("case %s channel %0d %s: expected 0x%08h, got 0x%08h", name, k, word_name(i), want, readback[i]));
        end
        if (i < 512)
          hist_total += longint'(readback[i]);
      end
    end
    $display("case %s: %0d words compared, %0d mismatches, %0d histogram counts", name, 4 * CASE_WORDS, mismatches, hist_total);

    if (name == "workload") begin
      $display("FIGURE edge_rate_meps %0.2f", real'(hist_total) * 1000.0 / (real'(gate_length) * period_ns));
      $display("FIGURE workload_start_ns %0.3f", window_start_ns);
      $display("FIGURE workload_end_ns %0.3f", window_end_ns);
    end

    if (name == "gate")
      check_gate_edges(t0, slots, gate_start, gate_length, enable);
  endtask

  // The first and last counted edges, found from the stimulus alone, against the timestamps. A
  // channel with edges before the window counts the window's first and last cycles.
  task automatic check_gate_edges(input longint t0, input longint slots, input longint gate_start, input longint gate_length,
                                  input logic [3:0] enable);
    logic [31:0] low;
    logic [31:0] high;
    logic [39:0] stamp;
    longint      first_counted;
    longint      last_counted;
    longint      counted;
    logic        started;

    for (int k = 0; k < 4; k++) begin
      if (!enable[k])
        continue;
      started = 1'b0;
      first_counted = -1;
      last_counted = -1;
      counted = 0;
      for (longint i = 0; i < slots; i++) begin
        longint t = t0 + i;
        if (!case_stim[i][10 * k + 9])
          continue;
        if (!started) begin
          started = 1'b1;
          continue;
        end
        if (t >= gate_start && t < gate_start + gate_length) begin
          if (first_counted < 0)
            first_counted = t;
          last_counted = t;
          counted++;
        end
      end
      $display("CHECK gate channel %0d: first counted edge at %0d, last at %0d, %0d edges, window %0d to %0d",
               k, first_counted, last_counted, counted, gate_start, gate_start + gate_length - 1);

      reg_read(channel_addr(k, TS_FIRST_LO), low);
      reg_read(channel_addr(k, TS_FIRST_HI), high);
      stamp = {high[7:0], low};
      expect_equal($sformatf("channel %0d TS_FIRST coarse part", k), {2'b0, stamp[39:10]}, {2'b0, 30'(first_counted)});
      reg_read(channel_addr(k, TS_LAST_LO), low);
      reg_read(channel_addr(k, TS_LAST_HI), high);
      stamp = {high[7:0], low};
      expect_equal($sformatf("channel %0d TS_LAST coarse part", k), {2'b0, stamp[39:10]}, {2'b0, 30'(last_counted)});
      reg_check(channel_addr(k, EDGE_COUNT), 32'(counted), $sformatf("channel %0d EDGE_COUNT", k));
    end
  endtask

  // RESET VALUES
  function automatic logic [31:0] cal_identity(input int segment);
    return (32'd64 << 16) | (32'(segment) << (CAL_OFS_BITS + 2));
  endfunction

  task automatic check_top_reset_values();
    reg_check(top_addr(ID), ID_VALUE, "ID");
    reg_check(top_addr(CTRL), 32'h0, "CTRL");
    reg_check(top_addr(STATUS), 32'h0, "STATUS");
    reg_check(top_addr(IRQ_STATUS), 32'h0, "IRQ_STATUS");
    reg_check(top_addr(IRQ_ENABLE), 32'h0, "IRQ_ENABLE");
    reg_check(top_addr(TIME_HI), 32'h0, "TIME_HI");
    reg_check(top_addr(GATE_START_LO), 32'h0, "GATE_START_LO");
    reg_check(top_addr(GATE_START_HI), 32'h0, "GATE_START_HI");
    reg_check(top_addr(GATE_LENGTH), 32'h0, "GATE_LENGTH");
    reg_check(top_addr(CH_ENABLE), 32'hF, "CH_ENABLE");
    reg_check(top_addr(BIST_CTRL), 32'h0, "BIST_CTRL");
    reg_check(top_addr(BIST_STATUS), 32'h0, "BIST_STATUS");
  endtask

  task automatic check_channel_reset_values(input int k, input logic all_segments);
    string       names [4] = '{"CONFIG", "GAIN_P", "GAIN_I", "UI_INIT"};
    logic [31:0] values [RESULT_WORDS + 4] = '{32'h0, 32'h0440, 32'h0801, 32'h0004_0000,
                                               32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0,
                                               32'h0001_FFFF, 32'hFFFE_0000, 32'h0, 32'h0, 32'h0, 32'h0};
    for (int i = 0; i < RESULT_WORDS + 4; i++)
      reg_check(channel_addr(k, CONFIG + i), values[i], $sformatf("channel %0d %s", k, i < 4 ? names[i] : word_name(1024 + i - 4)));
    for (int s = 0; s < CAL_ENTRIES; s++)
      if (all_segments || s % 16 == 5)
        reg_check(channel_addr(k, CAL + s), cal_identity(s), $sformatf("channel %0d CAL[%0d]", k, s));
  endtask

  // RUN: REGS
  task automatic test_regs();
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] value_start;
    logic [31:0] cal_values [CAL_ENTRIES];
    logic        good;
    longint      time_before;
    longint      start;
    int          resp;

    $display("CHECK regs: ID and reset values of the top and channel 1, RW read-back, ERROR for RO writes, unmapped words and windows, sizes and alignment");
    reset_all();
    check_top_reset_values();
    check_channel_reset_values(1, 1'b1);
    for (int k = 0; k < 4; k++)
      if (k != 1)
        check_channel_reset_values(k, 1'b0);

    // time base read
    time_before = meas_time;
    reg_read(top_addr(TIME_LO), data);
    expect_true($sformatf("TIME_LO %0d inside the transfer's time base span %0d to %0d", data, time_before, meas_time),
                longint'(data) >= time_before && longint'(data) <= meas_time);
    reg_check(top_addr(TIME_HI), 32'h0, "TIME_HI after a TIME_LO read");

    // read-write registers
    value_start = $urandom;
    reg_write(top_addr(GATE_START_LO), value_start);
    reg_check(top_addr(GATE_START_LO), value_start, "GATE_START_LO");
    reg_write(top_addr(GATE_START_HI), 32'hA5);
    reg_check(top_addr(GATE_START_HI), 32'hA5, "GATE_START_HI");
    value = $urandom;
    reg_write(top_addr(GATE_LENGTH), value);
    reg_check(top_addr(GATE_LENGTH), value, "GATE_LENGTH");
    reg_write(top_addr(CH_ENABLE), 32'h5);
    reg_check(top_addr(CH_ENABLE), 32'h5, "CH_ENABLE");
    reg_write(top_addr(IRQ_ENABLE), 32'h6);
    reg_check(top_addr(IRQ_ENABLE), 32'h6, "IRQ_ENABLE");
    reg_check(top_addr(GATE_START_LO), value_start, "GATE_START_LO read again");
    reg_check(top_addr(GATE_START_HI), 32'hA5, "GATE_START_HI read again");
    reg_check(top_addr(GATE_LENGTH), value, "GATE_LENGTH read again");
    reg_check(top_addr(CH_ENABLE), 32'h5, "CH_ENABLE read again");
    reg_check(top_addr(IRQ_ENABLE), 32'h6, "IRQ_ENABLE read again");
    for (int k = 0; k < 4; k++) begin
      logic [31:0] gains = {20'h0, 4'($urandom), 8'($urandom)};
      reg_write(channel_addr(k, CONFIG), 32'(k + 9));
      reg_check(channel_addr(k, CONFIG), 32'(k + 9), $sformatf("channel %0d CONFIG", k));
      reg_write(channel_addr(k, GAIN_P), gains);
      reg_check(channel_addr(k, GAIN_P), gains, $sformatf("channel %0d GAIN_P", k));
      gains = {20'h0, 4'($urandom), 8'($urandom)};
      reg_write(channel_addr(k, GAIN_I), gains);
      reg_check(channel_addr(k, GAIN_I), gains, $sformatf("channel %0d GAIN_I", k));
      value = {8'h0, 24'($urandom)};
      reg_write(channel_addr(k, UI_INIT), value);
      reg_check(channel_addr(k, UI_INIT), value, $sformatf("channel %0d UI_INIT", k));
    end

    // read-only registers refuse writes
    reg_write(top_addr(ID), 32'h0, ERROR);
    reg_write(top_addr(STATUS), 32'h3, ERROR);
    reg_write(top_addr(TIME_LO), 32'h0, ERROR);
    reg_write(top_addr(TIME_HI), 32'h1, ERROR);
    reg_write(top_addr(BIST_STATUS), 32'h2, ERROR);
    for (int word = CH_STATUS; word <= TS_LAST_HI; word++)
      reg_write(channel_addr(2, word), 32'h1234_5678, ERROR);
    reg_check(top_addr(ID), ID_VALUE, "ID after a refused write");
    reg_check(top_addr(STATUS), 32'h0, "STATUS after a refused write");
    reg_check(channel_addr(2, EDGE_COUNT), 32'h0, "channel 2 EDGE_COUNT after a refused write");
    reg_check(channel_addr(2, TIE_MIN), 32'h0001_FFFF, "channel 2 TIE_MIN after a refused write");

    // unmapped words and windows
    reg_read(top_addr('h00D), data, ERROR);
    reg_write(top_addr('h00D), 32'h1, ERROR);
    reg_read(top_addr('h100), data, ERROR);
    reg_read(top_addr('hFFF), data, ERROR);
    reg_read(channel_addr(0, 'h480), data, ERROR);
    reg_read(channel_addr(1, 'h4FF), data, ERROR);
    reg_read(channel_addr(2, 'h511), data, ERROR);
    reg_write(channel_addr(3, 'h511), 32'h1, ERROR);
    reg_read(channel_addr(3, 'h7FF), data, ERROR);
    if (CAL_ENTRIES < 128)
      reg_read(channel_addr(0, CAL + CAL_ENTRIES), data, ERROR);
    reg_read(channel_addr(1, CONFIG) | 32'h2000, data, ERROR);
    reg_write(channel_addr(1, CONFIG) | 32'h2000, 32'h0, ERROR);
    for (int window = 1; window < 16; window++)
      if (window < 4 || window > 7)
        reg_read((32'(window) << 14) | 32'h14, data, ERROR);
    reg_check(32'hABCC_0000 | top_addr(ID), ID_VALUE, "ID with haddr[31:18] set");
    reg_check(32'h5550_0000 | channel_addr(1, CONFIG), 32'd10, "channel 1 CONFIG with haddr[31:18] set");

    // sizes and alignment
    value = 32'h0BAD_0000;
    reg_write(top_addr(GATE_LENGTH), 32'h0000_7777);
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      master.sized(1'b1, top_addr(GATE_LENGTH), value, 3'(size), resp);
      expect_true($sformatf("write with hsize %0d ends with ERROR", size), resp == ERROR);
      master.sized(1'b0, top_addr(GATE_LENGTH), 32'h0, 3'(size), resp);
      expect_true($sformatf("read with hsize %0d ends with ERROR", size), resp == ERROR);
    end
    for (int offset = 1; offset < 4; offset++) begin
      master.sized(1'b1, top_addr(GATE_LENGTH) + 32'(offset), value, 3'd2, resp);
      expect_true($sformatf("write at byte offset %0d ends with ERROR", offset), resp == ERROR);
      master.sized(1'b0, top_addr(ID) + 32'(offset), 32'h0, 3'd2, resp);
      expect_true($sformatf("read at byte offset %0d ends with ERROR", offset), resp == ERROR);
    end
    reg_check(top_addr(GATE_LENGTH), 32'h0000_7777, "GATE_LENGTH after refused sizes and offsets");

    // IDLE and BUSY
    master.idle_transfer(1'b0, top_addr(GATE_LENGTH), good);
    expect_true("IDLE gets a zero-wait OKAY", good);
    master.idle_transfer(1'b1, top_addr(GATE_LENGTH), good);
    expect_true("BUSY gets a zero-wait OKAY", good);
    reg_check(top_addr(GATE_LENGTH), 32'h0000_7777, "GATE_LENGTH after IDLE and BUSY");

    // calibration table of one channel
    for (int s = 0; s < CAL_ENTRIES; s++) begin
      cal_values[s] = {8'h0, 8'($urandom), 6'h0, 10'($urandom)};
      reg_write(channel_addr(2, CAL + s), cal_values[s]);
    end
    for (int s = 0; s < CAL_ENTRIES; s++)
      reg_check(channel_addr(2, CAL + s), cal_values[s], $sformatf("channel 2 CAL[%0d]", s));
    reg_check(channel_addr(3, CAL + 3), cal_identity(3), "channel 3 CAL[3] beside a written channel");

    // interrupt
    $display("CHECK regs: IRQ_STATUS, IRQ_ENABLE, write-one-to-clear and the irq pin");
    reg_write(top_addr(IRQ_ENABLE), 32'h0);
    reg_write(top_addr(CTRL), ABORT);
    reg_check(top_addr(STATUS), 32'h0, "STATUS after CTRL.ABORT in idle");
    reg_write(top_addr(CTRL), CLEAR);
    reg_check(top_addr(STATUS), 32'h1, "STATUS during the clear");
    wait_irq_status(2, 200);
    master.cycles(10);
    expect_true("irq low with IRQ_ENABLE 0", irq === 1'b0);
    reg_write(top_addr(IRQ_ENABLE), 32'h4);
    wait_irq_pin(1'b1, 10);
    reg_write(top_addr(IRQ_STATUS), 32'h3);
    reg_check(top_addr(IRQ_STATUS), 32'h4, "IRQ_STATUS after clearing other bits");
    reg_write(top_addr(IRQ_STATUS), 32'h4);
    reg_check(top_addr(IRQ_STATUS), 32'h0, "IRQ_STATUS after write-one-to-clear");
    wait_irq_pin(1'b0, 10);
    reg_write(top_addr(IRQ_ENABLE), 32'h1);

    arm_window(400, 40, 4'hF, start);
    reg_check(top_addr(STATUS), 32'h2, "STATUS while armed");
    reg_write(top_addr(CTRL), ABORT, OKAY);
    wait_idle(200);
    reg_check(top_addr(IRQ_STATUS), 32'h1, "IRQ_STATUS after an aborted acquisition");
    wait_irq_pin(1'b1, 10);
    reg_write(top_addr(IRQ_STATUS), 32'h1);
    wait_irq_pin(1'b0, 10);

    arm_window(300, 40, 4'hF, start);
    wait_meas(start + 40);
    wait_idle(200);
    reg_check(top_addr(IRQ_STATUS), 32'h1, "IRQ_STATUS after the window ended");
    wait_irq_pin(1'b1, 10);
    reg_write(top_addr(IRQ_ENABLE), 32'h0);
    wait_irq_pin(1'b0, 10);
    reg_check(top_addr(IRQ_STATUS), 32'h1, "IRQ_STATUS kept with its enable cleared");
  endtask

  // RUN: WINDOW
  // EDGE_COUNT, TS_FIRST and TS_LAST of every channel against the random streams' own counts.
  task automatic check_counted(input logic [3:0] counted, input string what);
    logic [31:0] low;
    logic [31:0] high;
    logic [39:0] stamp;
    for (int k = 0; k < 4; k++) begin
      int want = counted[k] ? random_counts[k] : 0;
      reg_check(channel_addr(k, EDGE_COUNT), 32'(want), $sformatf("%s: channel %0d EDGE_COUNT", what, k));
      reg_check(channel_addr(k, CH_STATUS), 32'h0, $sformatf("%s: channel %0d STATUS", what, k));
      if (want == 0)
        continue;
      reg_read(channel_addr(k, TS_FIRST_LO), low);
      reg_read(channel_addr(k, TS_FIRST_HI), high);
      stamp = {high[7:0], low};
      expect_equal($sformatf("%s: channel %0d TS_FIRST coarse part", what, k), {2'b0, stamp[39:10]}, {2'b0, 30'(random_first_counted[k])});
      reg_read(channel_addr(k, TS_LAST_LO), low);
      reg_read(channel_addr(k, TS_LAST_HI), high);
      stamp = {high[7:0], low};
      expect_equal($sformatf("%s: channel %0d TS_LAST coarse part", what, k), {2'b0, stamp[39:10]}, {2'b0, 30'(random_last_counted[k])});
    end
  endtask

  task automatic test_window();
    logic [31:0] data;
    longint      start;
    longint      armed;
    int          indices [4] = '{1, 2, 5, 10};

    $display("CHECK window: edges while idle and in clear, a window that starts before the arm, values sampled at the arm, a one-cycle window, a 66,000-cycle window, a far window ended by ABORT, UI and TIE clamps, a second start without a clear");
    reset_all();

    // edges while idle and during the clear
    start_random(4'hF, meas_time + 2, meas_time + 1200, 0, 0);
    wait_meas(stim_first + 100);
    clear_tables();
    wait_meas(stim_last + 2);
    stim_mode = STIM_OFF;
    check_counted(4'h0, "edges while idle and in clear");

    // window that starts before the arm
    for (int k = 0; k < 4; k++)
      reg_write(channel_addr(k, CONFIG), 32'(15 - k));
    start = meas_time - 200;
    reg_write(top_addr(GATE_START_LO), start[31:0]);
    reg_write(top_addr(GATE_START_HI), {24'h0, start[39:32]});
    reg_write(top_addr(GATE_LENGTH), 32'd1000);
    reg_write(top_addr(CH_ENABLE), 32'hF);
    reg_write(top_addr(CTRL), ARM);
    armed = meas_time;
    expect_true($sformatf("arm at %0d leaves room in the window from %0d", armed, start), armed + 200 < start + 1000);
    start_random(4'hF, armed + 20, start + 1100, start, start + 1000);
    wait_meas(stim_last + 2);
    stim_mode = STIM_OFF;
    wait_idle(200);
    reg_check(top_addr(IRQ_STATUS), 32'h1, "IRQ_STATUS after a window that started before the arm");
    reg_write(top_addr(IRQ_STATUS), 32'h1);
    check_counted(4'hF, "window that started before the arm");

    // With a unit interval of one period the TIE stays far below 2^12, so a HIST_SHIFT of 12
    // to 15 puts every counted edge into bin 255 or 256.
    for (int k = 0; k < 4; k++) begin
      logic [31:0] below;
      logic [31:0] above;
      reg_check(channel_addr(k, HIST + 254), 32'h0, $sformatf("channel %0d HIST[254] with HIST_SHIFT %0d", k, 15 - k));
      reg_check(channel_addr(k, HIST + 257), 32'h0, $sformatf("channel %0d HIST[257] with HIST_SHIFT %0d", k, 15 - k));
      reg_read(channel_addr(k, HIST + 255), below);
      reg_read(channel_addr(k, HIST + 256), above);
      expect_equal($sformatf("channel %0d HIST[255] + HIST[256] with HIST_SHIFT %0d", k, 15 - k), below + above, 32'(random_counts[k]));
    end

    // gate and enable values are taken at the arm
    clear_tables();
    arm_window(300, 500, 4'h5, start);
    reg_write(top_addr(CH_ENABLE), 32'hF);
    reg_write(top_addr(GATE_LENGTH), 32'd3);
    reg_write(top_addr(GATE_START_LO), start[31:0] + 32'd100);
    random_dense = 1'b1;
    start_random(4'hF, start - 10, start + 520, start, start + 500);
    wait_meas(stim_last + 2);
    stim_mode = STIM_OFF;
    random_dense = 1'b0;
    wait_idle(200);
    check_counted(4'h5, "values changed after the arm");

    // one-cycle window
    clear_tables();
    arm_window(300, 1, 4'hF, start);
    random_dense = 1'b1;
    start_random(4'hF, start - 10, start + 10, start, start + 1);
    wait_meas(stim_last + 2);
    stim_mode = STIM_OFF;
    random_dense = 1'b0;
    wait_idle(200);
    check_counted(4'hF, "one-cycle window");
    for (int k = 0; k < 4; k++)
      expect_true($sformatf("one-cycle window counts one edge on channel %0d", k), random_counts[k] == 1);

    // 66,000-cycle window with dense edges, EDGE_COUNT past 2^16
    clear_tables();
    arm_window(300, 66000, 4'hF, start);
    random_dense = 1'b1;
    start_random(4'hF, start - 10, start + 66010, start, start + 66000);
    wait_meas(stim_last + 2);
    stim_mode = STIM_OFF;
    random_dense = 1'b0;
    wait_idle(200);
    check_counted(4'hF, "window of 66,000 cycles");
    for (int k = 0; k < 4; k++)
      expect_true($sformatf("window of 66,000 cycles counts %0d edges on channel %0d, above 2^16", random_counts[k], k),
                  random_counts[k] > 65536);

    // window 2^32 cycles away, ended by ABORT
    clear_tables();
    reg_write(top_addr(IRQ_STATUS), 32'h7);
    reg_write(top_addr(GATE_START_LO), meas_time[31:0] + 32'd300);
    reg_write(top_addr(GATE_START_HI), {24'h0, meas_time[39:32] + 8'd1});
    reg_write(top_addr(GATE_LENGTH), 32'd100);
    reg_write(top_addr(CTRL), ARM);
    start_random(4'hF, meas_time + 10, meas_time + 400, meas_time + 300, meas_time + 400);
    wait_meas(stim_first + 100);
    reg_check(channel_addr(1, CH_STATUS), 32'h1, "channel 1 STATUS with its PLL started");
    wait_meas(stim_last + 2);
    stim_mode = STIM_OFF;
    reg_check(top_addr(STATUS), 32'h2, "STATUS armed before a far window");
    reg_write(top_addr(CTRL), ABORT);
    wait_idle(200);
    reg_read(top_addr(IRQ_STATUS), data);
    expect_equal("IRQ_STATUS after ABORT", data, 32'h1);
    check_counted(4'h0, "far window ended by ABORT");

    // Channel 0 gets an edge every 64 cycles, 100 fine units after the slot start, against a
    // unit interval just under 64 cycles, so its integral gain drives the unit interval to
    // 2^24 - 1, where it must stay. Channel 1 runs dense edges with the largest proportional
    // gain, which makes its loop unstable until the TIE reaches both clamps.
    clear_tables();
    reg_write(top_addr(IRQ_STATUS), 32'h7);
    reg_write(channel_addr(0, GAIN_P), 32'h0);
    reg_write(channel_addr(0, GAIN_I), 32'h0FF);
    reg_write(channel_addr(0, UI_INIT), 32'h00FF_F000);
    reg_write(channel_addr(1, GAIN_P), 32'h0FF);
    reg_write(channel_addr(1, GAIN_I), 32'h0);
    arm_window(300, 800, 4'h3, start);
    random_dense = 1'b1;
    start_random(4'h2, start - 10, start + 800, start, start + 800);
    manual_lanes = 4'h1;
    fork
      for (int i = 0; i < 12; i++) begin
        wait_meas(start - 10 + 64 * i);
        @(negedge clk_meas);
        tdc_valid[0] = 1'b1;
        tdc_edge[0] = 1'(i % 2);
        tdc_code[0] = (i == 0) ? 8'd0 : 8'd25;
        @(negedge clk_meas);
        tdc_valid[0] = 1'b0;
      end
    join
    manual_lanes = 4'h0;
    wait_meas(start + 802);
    stim_mode = STIM_OFF;
    random_dense = 1'b0;
    wait_idle(200);
    reg_check(channel_addr(0, UI), 32'h00FF_FFFF, "channel 0 UI held at its maximum");
    reg_check(channel_addr(1, TIE_MAX), 32'h0001_FFFF, "channel 1 TIE_MAX at the upper clamp");
    reg_check(channel_addr(1, TIE_MIN), 32'hFFFE_0000, "channel 1 TIE_MIN at the lower clamp");

    // A start edge sets the run length origin and the history to zero, also in a second
    // acquisition without a clear. Channel 2 first runs its PLL on edges before a window, then
    // gets a start edge and four edges in a row at code 0, falling and rising in turn. Each has
    // a run of one, so the pattern indices are 1, 2, 5 and 10, and every TIE is 0.
    clear_tables();
    reg_write(top_addr(IRQ_STATUS), 32'h7);
    arm_window(300, 100, 4'h4, start);
    start_random(4'h4, start - 150, start - 1, start, start + 100);
    wait_meas(start + 100);
    stim_mode = STIM_OFF;
    wait_idle(200);
    arm_window(300, 100, 4'h4, start);
    manual_lanes = 4'h4;
    for (int i = -1; i < 4; i++) begin
      wait_meas(start + i);
      @(negedge clk_meas);
      tdc_valid[2] = 1'b1;
      tdc_edge[2] = i % 2 != 0;
      tdc_code[2] = 8'h0;
    end
    @(negedge clk_meas);
    tdc_valid[2] = 1'b0;
    tdc_edge[2] = 1'b0;
    manual_lanes = 4'h0;
    wait_idle(200);
    reg_check(channel_addr(2, EDGE_COUNT), 32'd4, "channel 2 EDGE_COUNT of the second acquisition");
    reg_check(channel_addr(2, HIST + 256), 32'd4, "channel 2 HIST[256] of the second acquisition");
    for (int i = 0; i < 4; i++)
      reg_check(channel_addr(2, PAT_COUNT + indices[i]), 32'd1,
                $sformatf("channel 2 PAT_COUNT[%0d] of the second acquisition", indices[i]));

    test_drain();
  endtask

  // DRAIN
  // After the time base reaches the window's end E = GATE_START + GATE_LENGTH, the sequencer waits
  // 32 cycles in state drain, and the PLLs run through slot E + 32 (interface note, Sequencer,
  // step 3). The NCO step of slot k adds the correction of slot k - 3 (specification, Phase
  // detector, NCO and loop filter), so the edge of slot E + 29 is the last whose correction
  // reaches UI. Every channel gets an edge at code 0 in every slot from before the window to its
  // end, which with a unit interval of one period makes no correction, and then one edge at code
  // 100 at most: channel 0 none, channel 1 in slot E + 15, channel 2 in E + 29 and channel 3 in
  // E + 30. UI must move on channels 1 and 2 alone. A STATUS read that starts in slot E + 2 and
  // ends before slot E + 31 must read drain, and irq, enabled for IRQ_STATUS bit 0, must rise no
  // earlier than slot E + 33, the first after the drain, and at most one clk_meas cycle and four
  // hclk cycles after slot E + 33 (interface note, Top ports). The pins are driven at the falling
  // edge by the time base of that cycle, as the edge stimulus does.
  longint irq_rise_time = -1;

  always @(posedge irq)
    irq_rise_time = meas_time;

  task automatic test_drain();
    longint      start;
    longint      window_end;
    longint      read_first;
    longint      read_last;
    longint      late;
    logic [31:0] data;
    int          drain_slot [4] = '{-1, 15, 29, 30};             // -1: none
    logic [3:0]  moves = 4'b0110;
    string       what;

    $display("CHECK drain: STATUS in the drain, irq after it, UI moved by edges up to slot E + 29 and not by one in E + 30");
    clear_tables();
    reg_write(top_addr(IRQ_STATUS), 32'h7);
    for (int k = 0; k < 4; k++) begin
      reg_write(channel_addr(k, GAIN_P), 32'h0000_0440);
      reg_write(channel_addr(k, GAIN_I), 32'h0000_0010);
      reg_write(channel_addr(k, UI_INIT), 32'h0004_0000);
    end
    reg_write(top_addr(IRQ_ENABLE), 32'h1);
    irq_rise_time = -1;
    arm_window(300, 100, 4'hF, start);
    window_end = start + 100;
    manual_lanes = 4'hF;
    fork
      begin
        @(negedge clk_meas);
        while (meas_time <= window_end + 31) begin
          for (int k = 0; k < 4; k++) begin
            tdc_valid[k] = (meas_time >= start - 10 && meas_time < window_end) ||
                           (drain_slot[k] >= 0 && meas_time == window_end + drain_slot[k]);
            tdc_edge[k] = 1'(meas_time % 2);
            tdc_code[k] = meas_time < window_end ? 8'd0 : 8'd100;
          end
          @(negedge clk_meas);
        end
        for (int k = 0; k < 4; k++)
          tdc_valid[k] = 1'b0;
      end
      begin
        while (meas_time < window_end + 2)
          @(negedge clk_meas);
        read_first = meas_time;
        reg_read(top_addr(STATUS), data);
        read_last = meas_time;
      end
    join
    manual_lanes = 4'h0;
    $display("CHECK drain: STATUS read from slot E + %0d to E + %0d: 0x%h", read_first - window_end, read_last - window_end, data);
    expect_true($sformatf("STATUS read from slot E + %0d to E + %0d lies inside the drain", read_first - window_end,
                          read_last - window_end),
                read_first == window_end + 2 && read_last < window_end + 31);
    expect_equal("STATUS inside the drain", data, 32'h3);

    late = window_end + 33 + 1 + longint'($ceil(4.0 * HCLK_PERIOD_NS / period_ns));
    wait_meas(late + 1);
    $display("CHECK drain: irq rose in slot E + %0d, bounds E + 33 to E + %0d", irq_rise_time - window_end, late - window_end);
    expect_true($sformatf("irq rose in slot E + %0d, within E + 33 to E + %0d", irq_rise_time - window_end, late - window_end),
                irq_rise_time >= window_end + 33 && irq_rise_time <= late);
    wait_idle(10);
    reg_check(top_addr(IRQ_STATUS), 32'h1, "IRQ_STATUS after the drain");
    for (int k = 0; k < 4; k++) begin
      reg_read(channel_addr(k, UI), data);
      if (drain_slot[k] < 0)
        what = $sformatf("channel %0d UI with no edge after the window", k);
      else
        what = $sformatf("channel %0d UI with an edge in slot E + %0d", k, drain_slot[k]);
      $display("CHECK drain: %s: 0x%06h", what, data);
      if (moves[k])
        expect_true({what, " moved"}, data != 32'h0004_0000);
      else
        expect_equal({what, " unmoved"}, data, 32'h0004_0000);
      reg_check(channel_addr(k, EDGE_COUNT), 32'd100, $sformatf("channel %0d EDGE_COUNT, no drain edge counted", k));
    end
    reg_write(top_addr(IRQ_ENABLE), 32'h0);
    reg_write(top_addr(IRQ_STATUS), 32'h1);
    wait_irq_pin(1'b0, 20);
  endtask

  // RUN: RESET_MEAS
  task automatic test_reset_meas();
    logic [31:0] data;
    longint      start;
    real         release_ns;
    real         bound_ns = WAKE_MEAS_CYCLES * period_ns;
    int          resp [2];
    longint      fall_time;

    $display("CHECK reset_meas: rst_meas_n alone during an acquisition and a transfer, ERROR while in reset, first transfers after %0.0f ns, reset values, SRAM contents kept", bound_ns);
    reset_all();
    reg_write(top_addr(IRQ_ENABLE), 32'h7);
    reg_write(top_addr(CTRL), CLEAR);
    wait_irq_status(2, 200);
    wait_irq_pin(1'b1, 10);

    reg_write(channel_addr(3, HIST + 5), 32'hCAFE_0005);
    reg_write(channel_addr(3, PAT_SUM + 7), 32'h1234_5678);
    reg_write(channel_addr(3, PAT_COUNT + 9), 32'h0000_BEEF);
    reg_write(channel_addr(0, CONFIG), 32'h2);
    reg_write(channel_addr(1, GAIN_P), 32'h0321);
    reg_write(channel_addr(2, CAL + 5), 32'h0077_0155);

    arm_window(200, 3000, 4'h7, start);
    start_random(4'h7, start - 20, start + 3100, start, start + 3000);
    wait_meas(start + 500);

    // reset during a read
    fork
      master.read(channel_addr(0, EDGE_COUNT), data, resp[0]);
      begin
        @(negedge hclk iff hreadyout === 1'b0);
        @(negedge hclk);
        @(posedge clk_meas);
        #(period_ns * 0.4);
        rst_meas_n = 1'b0;
        stim_mode = STIM_OFF;
      end
    join
    expect_true($sformatf("read under way at rst_meas_n ends with ERROR (got %s)", resp_name(resp[0])), resp[0] == ERROR);

    // the hclk side answers while the clk_meas domain is in reset
    reg_read(top_addr(ID), data, ERROR);
    reg_write(top_addr(GATE_LENGTH), 32'h55, ERROR);
    reg_read(channel_addr(3, HIST + 5), data, ERROR);
    reg_write(top_addr(CTRL), CLEAR, ERROR);
    begin
      logic good;
      master.idle_transfer(1'b0, top_addr(ID), good);
      expect_true("IDLE gets a zero-wait OKAY while rst_meas_n is low", good);
    end
    #300.0;

    @(posedge clk_meas);
    #(period_ns * 0.6);
    rst_meas_n = 1'b1;
    release_ns = $realtime;

    // first transfer after the bound: a write and a read in one pipeline
    while ($realtime <= release_ns + bound_ns)
      @(posedge hclk);
    master.queue_count = 0;
    master.push(1'b1, top_addr(GATE_LENGTH), 32'h0000_1357, 3'd2);
    master.push(1'b0, top_addr(GATE_LENGTH), 32'h0, 3'd2);
    master.execute();
    expect_true($sformatf("write %0.1f ns after release completes OKAY (got %s)", $realtime - release_ns, resp_name(master.queue_resp[0])),
                master.queue_resp[0] == OKAY);
    expect_true($sformatf("read after it completes OKAY (got %s)", resp_name(master.queue_resp[1])), master.queue_resp[1] == OKAY);
    expect_equal("GATE_LENGTH read in the first transfers after release", master.queue_rdata[1], 32'h0000_1357);

    // reset values
    reg_check(top_addr(ID), ID_VALUE, "ID");
    reg_check(top_addr(STATUS), 32'h0, "STATUS after rst_meas_n");
    reg_check(top_addr(IRQ_STATUS), 32'h0, "IRQ_STATUS after rst_meas_n");
    reg_check(top_addr(IRQ_ENABLE), 32'h0, "IRQ_ENABLE after rst_meas_n");
    reg_check(top_addr(GATE_START_LO), 32'h0, "GATE_START_LO after rst_meas_n");
    reg_check(top_addr(CH_ENABLE), 32'hF, "CH_ENABLE after rst_meas_n");
    reg_check(top_addr(BIST_STATUS), 32'h0, "BIST_STATUS after rst_meas_n");
    for (int k = 0; k < 4; k++)
      check_channel_reset_values(k, 1'b0);
    reg_check(channel_addr(2, CAL + 5), cal_identity(5), "channel 2 CAL[5] after rst_meas_n");
    wait_irq_pin(1'b0, 10);

    // SRAM contents
    reg_check(channel_addr(3, HIST + 5), 32'hCAFE_0005, "channel 3 HIST[5] kept through rst_meas_n");
    reg_check(channel_addr(3, PAT_SUM + 7), 32'h1234_5678, "channel 3 PAT_SUM[7] kept through rst_meas_n");
    reg_check(channel_addr(3, PAT_COUNT + 9), 32'h0000_BEEF, "channel 3 PAT_COUNT[9] kept through rst_meas_n");

    // the domain works again
    clear_tables();
    reg_check(channel_addr(3, HIST + 5), 32'h0, "channel 3 HIST[5] after a clear");

    // An edge of slot k is written to its bin in cycle k + 8. When rst_meas_n falls in cycle c,
    // away from an edge, the domain enters reset at the second edge after the fall, so the SRAM
    // keeps the counts of slots up to c + 2 - 9. HIST_SHIFT 15 puts every edge into bin 255 or 256.
    reg_write(channel_addr(0, CONFIG), 32'hF);
    arm_window(200, 2000, 4'h1, start);
    random_dense = 1'b1;
    start_random(4'h1, start - 10, start + 2000, start, start + 2000);
    wait_meas(start + 300);
    @(posedge clk_meas);
    #(period_ns * 0.4);
    fall_time = meas_time;
    rst_meas_n = 1'b0;
    stim_mode = STIM_OFF;
    random_dense = 1'b0;
    #100.0;
    @(posedge clk_meas);
    #(period_ns * 0.6) rst_meas_n = 1'b1;
    #200.0;
    begin
      logic [31:0] below;
      logic [31:0] above;
      reg_read(channel_addr(0, HIST + 255), below);
      reg_read(channel_addr(0, HIST + 256), above);
      expect_equal($sformatf("HIST[255] + HIST[256] kept after rst_meas_n in cycle %0d of a window from %0d", fall_time, start),
                   below + above, 32'(fall_time + 2 - 9 - start + 1));
      reg_check(channel_addr(0, HIST + 254), 32'h0, "HIST[254] after rst_meas_n during acquisition");
      reg_check(channel_addr(0, HIST + 257), 32'h0, "HIST[257] after rst_meas_n during acquisition");
    end

    // A transfer while the domain is in reset, once after an odd and once after an even number
    // of transfers, because the bridge refuses it by a different path in each case.
    for (int round = 0; round < 2; round++) begin
      repeat (round + 1)
        reg_read(top_addr(ID), data);
      @(posedge clk_meas);
      #(period_ns * 0.5) rst_meas_n = 1'b0;
      #100.0;
      reg_read(top_addr(GATE_LENGTH), data, ERROR);
      @(posedge clk_meas);
      #(period_ns * 0.5) rst_meas_n = 1'b1;
      #200.0;
      reg_check(top_addr(ID), ID_VALUE, $sformatf("ID after a reset in round %0d", round));
    end
  endtask

  // Writes around short rst_meas_n pulses, to registers that rst_meas_n clears. A write that
  // ended with ERROR must read the reset value after release, since a write carried out before
  // the reset was cleared by it. One that ended OKAY reads its word or, if the reset came after
  // it, the reset value.
  localparam int HOST_TARGETS = 4;
  localparam int FUNCTIONAL = 0;
  localparam int CAPTURE = 1;

  int host_writes [2];
  int host_errors [2];                                  // writes answered ERROR
  int host_carried [2];                                 // of those, carried out

  function automatic logic [31:0] host_target_addr(input int target);
    case (target)
      0: return top_addr(GATE_LENGTH);
      1: return channel_addr(1, UI_INIT);
      2: return top_addr(GATE_START_LO);
      default: return channel_addr(3, CONFIG);
    endcase
  endfunction

  function automatic string host_target_name(input int target);
    case (target)
      0: return "GATE_LENGTH";
      1: return "channel 1 UI_INIT";
      2: return "GATE_START_LO";
      default: return "channel 3 CONFIG";
    endcase
  endfunction

  function automatic logic [31:0] host_target_reset(input int target);
    return target == 1 ? 32'h0004_0000 : 32'h0;
  endfunction

  function automatic logic [31:0] host_target_word(input int target, input int trial);
    case (target)
      0: return 32'hE300_0000 | 32'(trial);
      1: return 32'h00E3_0000 | 32'(trial & 'hFFFF);
      2: return 32'h3E00_0000 | 32'(trial);
      default: return 32'(1 + trial % 15);
    endcase
  endfunction

  // The read-back comes after the interface's bound on the wake-up, so it must end OKAY. A write
  // cut in capture mode must end with ERROR, since its response cannot have left the domain.
  task automatic judge_host_write(input int mode, input int target, input logic [31:0] wdata, input int resp,
                                  input string what);
    logic [31:0] data;
    logic [31:0] reset_word;
    int          read_resp;

    reset_word = host_target_reset(target);
    host_writes[mode]++;
    checks++;
    if (resp != ERROR && (mode == CAPTURE || resp != OKAY)) begin
      fail($sformatf("%s: the write got %s, expected %s", what, resp_name(resp), mode == CAPTURE ? "ERROR" : "OKAY or ERROR"));
      return;
    end
    if (resp == ERROR)
      host_errors[mode]++;

    master.read(host_target_addr(target), data, read_resp);
    checks++;
    if (read_resp != OKAY) begin
      fail($sformatf("%s: read-back of %s got %s", what, host_target_name(target), resp_name(read_resp)));
      return;
    end

    checks++;
    if (resp == ERROR && data === wdata) begin
      host_carried[mode]++;
      fail($sformatf("%s: write of 0x%08h to %s answered ERROR but carried out", what, wdata, host_target_name(target)));
    end else if (data !== reset_word && !(resp == OKAY && data === wdata)) begin
      fail($sformatf("%s: %s reads 0x%08h after a write of 0x%08h answered %s, expected 0x%08h%s", what,
                     host_target_name(target), data, wdata, resp_name(resp), reset_word,
                     resp == OKAY ? $sformatf(" or 0x%08h", wdata) : ""));
    end
  endtask

  // The write's address phase is taken at the third hclk edge. rst_meas_n falls offset_ns after
  // that edge and stays low for width_ns.
  task automatic host_functional_trial(input int trial, input int target, input real offset_ns, input real width_ns);
    logic [31:0] wdata;
    int          resp;

    wdata = host_target_word(target, trial);
    @(posedge hclk);
    #1.0;
    fork
      begin
        repeat (2) @(posedge hclk);
        #1.0;
        master.write(host_target_addr(target), wdata, resp);
      end
      begin
        @(posedge hclk);
        #(2.0 * HCLK_PERIOD_NS + offset_ns) rst_meas_n = 1'b0;
        #(width_ns) rst_meas_n = 1'b1;
      end
    join
    #300.0;
    judge_host_write(FUNCTIONAL, target, wdata, resp,
                     $sformatf("functional trial %0d, rst_meas_n low %0.1f ns from %0.2f ns after the address edge", trial,
                               width_ns, offset_ns));
  endtask

  // In capture mode rst_meas_n stops clk_shift0. With at_release low the address phase is taken
  // at the last edge before the pulse, which falls phase_ns after it. With at_release high the
  // pulse falls phase_ns after an edge, while clk_shift0 is high, so the master puts the write on
  // the bus at the clock's early fall and the first edge after release takes it.
  task automatic host_capture_trial(input int trial, input int target, input logic at_release, input real phase_ns,
                                    input int low_edges);
    logic [31:0] wdata;
    int          resp;
    string       where;

    wdata = host_target_word(target, trial);
    where = "at the edge before the pulse";
    if (at_release)
      where = "at the first edge after release";
    @(posedge shift_clock);
    if (at_release) begin
      #(phase_ns - 1.0);
      fork
        master.write(host_target_addr(target), wdata, resp);
        begin
          #1.0 rst_meas_n = 1'b0;
          repeat (low_edges) @(posedge clk_test);
          @(negedge clk_test) rst_meas_n = 1'b1;
        end
      join
    end else begin
      #1.0;
      fork
        master.write(host_target_addr(target), wdata, resp);
        begin
          @(negedge shift_clock);
          @(posedge shift_clock);
          #(phase_ns) rst_meas_n = 1'b0;
          repeat (low_edges) @(posedge clk_test);
          @(negedge clk_test) rst_meas_n = 1'b1;
        end
      join
    end
    repeat (12) @(posedge shift_clock);
    judge_host_write(CAPTURE, target, wdata, resp,
                     $sformatf("capture trial %0d, address %s, rst_meas_n falls %0.1f ns after a clk_shift0 edge for %0d clk_test edges",
                               trial, where, phase_ns, low_edges));
  endtask

  task automatic test_reset_meas_host();
    real widths [4] = '{1.0, 4.0, period_ns, 15.0};
    int  lows [2] = '{2, 6};
    int  trial = 0;

    $display("CHECK reset_meas: register writes around rst_meas_n pulses, in functional mode every 2.5 ns from 28.75 ns before to 21.25 ns after the address edge and in capture mode every 5 ns of a clk_shift0 period; a write answered ERROR has had no effect");
    for (int mode = 0; mode < 2; mode++) begin
      host_writes[mode] = 0;
      host_errors[mode] = 0;
      host_carried[mode] = 0;
    end

    // FUNCTIONAL MODE
    // Falls are 1.25 ns off the 2.5 ns grid, so that none meets an hclk edge.
    reset_all();
    for (int target = 0; target < HOST_TARGETS; target++)
      reg_write(host_target_addr(target), host_target_word(target, 0));
    for (int target = 0; target < HOST_TARGETS; target++)
      reg_check(host_target_addr(target), host_target_word(target, 0), {host_target_name(target), " before the pulses"});
    for (int w = 0; w < 4; w++)
      for (int step = 0; step <= 20; step++) begin
        trial++;
        host_functional_trial(trial, trial % HOST_TARGETS, -28.75 + 2.5 * step, widths[w]);
      end

    // CAPTURE MODE
    enter_capture_mode();
    for (int target = 0; target < HOST_TARGETS; target++)
      reg_write(host_target_addr(target), host_target_word(target, 0));
    for (int target = 0; target < HOST_TARGETS; target++)
      reg_check(host_target_addr(target), host_target_word(target, 0),
                {host_target_name(target), " in capture mode before the pulses"});
    for (int l = 0; l < 2; l++) begin
      for (int slot = 0; slot < 8; slot++) begin
        trial++;
        host_capture_trial(trial, trial % HOST_TARGETS, 1'b0, 2.5 + 5.0 * slot, lows[l]);
      end
      for (int slot = 0; slot < 4; slot++) begin
        trial++;
        host_capture_trial(trial, trial % HOST_TARGETS, 1'b1, 2.5 + 5.0 * slot, lows[l]);
      end
    end

    // The bound in capture mode, from both sides
    for (int edge_index = WAKE_SHIFT_EDGE - 1; edge_index <= WAKE_SHIFT_EDGE; edge_index++) begin
      logic [31:0] data;
      int          resp;
      int          want;
      want = edge_index < WAKE_SHIFT_EDGE ? ERROR : OKAY;
      @(posedge shift_clock);
      #(12.5 + 15.0 * (edge_index - WAKE_SHIFT_EDGE + 1)) rst_meas_n = 1'b0;
      repeat (2) @(posedge clk_test);
      @(negedge clk_test) rst_meas_n = 1'b1;
      repeat (edge_index - 1) @(posedge shift_clock);
      master.read(top_addr(ID), data, resp);
      checks++;
      if (resp != want)
        fail($sformatf("read of ID with its address phase at clk_shift0 edge %0d after release: expected %s, got %s", edge_index,
                       resp_name(want), resp_name(resp)));
      else if (resp == OKAY)
        expect_equal($sformatf("ID read at clk_shift0 edge %0d after release", edge_index), data, ID_VALUE);
      repeat (12) @(posedge shift_clock);
    end
    leave_capture_mode();
    reg_check(top_addr(ID), ID_VALUE, "ID after test mode and reset");

    $display("reset_meas: functional mode, %0d writes, %0d answered ERROR, %0d of them carried out", host_writes[FUNCTIONAL],
             host_errors[FUNCTIONAL], host_carried[FUNCTIONAL]);
    $display("reset_meas: capture mode, %0d writes, %0d answered ERROR, %0d of them carried out", host_writes[CAPTURE],
             host_errors[CAPTURE], host_carried[CAPTURE]);
    expect_true($sformatf("the functional sweep has writes answered ERROR (%0d)", host_errors[FUNCTIONAL]), host_errors[FUNCTIONAL] > 0);
    expect_true($sformatf("the capture sweep has writes answered ERROR (%0d)", host_errors[CAPTURE]), host_errors[CAPTURE] > 0);
  endtask

  // Falls of rst_meas_n late in a transfer, around the answer (functional mode). The slave forwards
  // a response at hclk edge h when the response synchronizer moved at h - 1, so the response
  // toggle had flipped before h - 2, and the answer had been final for one clk_meas period before
  // that. A fall later than that must leave the transfer OKAY with its own data. The data phase of
  // the transfers answered OKAY gives h, since a fall after the answer does not move it. Earlier
  // falls may give either outcome, and ERROR must have had no effect.
  localparam int ANSWER_KINDS = 4;
  localparam int ANSWER_STEPS = 20;

  int  answer_trials = 0;
  int  answer_okay = 0;
  int  answer_late = 0;                                 // falls after the answer, which must give OKAY
  real answer_offset [ANSWER_STEPS];
  int  answer_resp [ANSWER_STEPS];
  int  answer_cycles_seen;                              // longest data phase answered OKAY

  function automatic string answer_name(input int kind);
    case (kind)
      0: return "read of GATE_LENGTH";
      1: return "read of channel 2 UI_INIT";
      2: return "write of GATE_LENGTH";
      default: return "write of CTRL.CLEAR";
    endcase
  endfunction

  // the data phase that the interface note gives, the longer one for a channel register
  function automatic int answer_cycles(input int kind);
    return kind == 1 ? 12 : 9;
  endfunction

  function automatic logic [31:0] table_zero(input int m);
    return channel_addr(0, m == 0 ? HIST : m == 1 ? PAT_SUM : PAT_COUNT);
  endfunction

  task automatic answer_trial(input int trial, input int kind, input int step, input real offset_ns);
    logic [31:0] word;
    logic [31:0] data;
    logic [31:0] after;
    int          resp;
    real         address_ns;
    int          cycles;
    string       what;

    word = kind == 1 ? 32'h00A2_0000 | 32'(trial & 'hFFFF) : 32'hA200_0000 | 32'(trial);
    if (kind == 0 || kind == 2)
      reg_write(top_addr(GATE_LENGTH), kind == 0 ? word : 32'h0000_0021);
    if (kind == 1)
      reg_write(channel_addr(2, UI_INIT), word);

    @(posedge hclk);
    #1.0;
    fork
      begin
        repeat (2) @(posedge hclk);
        #1.0;
        case (kind)
          0: master.read(top_addr(GATE_LENGTH), data, resp);
          1: master.read(channel_addr(2, UI_INIT), data, resp);
          2: master.write(top_addr(GATE_LENGTH), word, resp);
          default: master.write(top_addr(CTRL), CLEAR, resp);
        endcase
        cycles = int'(($realtime - HCLK_PERIOD_NS / 2.0 - address_ns) / HCLK_PERIOD_NS);
      end
      begin
        @(posedge hclk);
        address_ns = $realtime + 2.0 * HCLK_PERIOD_NS;
        #(2.0 * HCLK_PERIOD_NS + offset_ns) rst_meas_n = 1'b0;
        #15.0 rst_meas_n = 1'b1;
      end
    join
    #300.0;

    what = $sformatf("%s, rst_meas_n falls %0.2f ns after the address edge", answer_name(kind), offset_ns);
    answer_trials++;
    answer_offset[step] = offset_ns;
    answer_resp[step] = resp;
    checks++;
    if (resp != OKAY && resp != ERROR) begin
      fail($sformatf("%s: no response", what));
      return;
    end
    if (resp == OKAY) begin
      answer_okay++;
      if (cycles > answer_cycles_seen)
        answer_cycles_seen = cycles;
      checks++;
      if (cycles > answer_cycles(kind))
        fail($sformatf("%s: data phase of %0d hclk cycles, longer than %0d", what, cycles, answer_cycles(kind)));
    end
    if (kind < 2 && resp == OKAY)
      expect_equal($sformatf("%s: read data with OKAY", what), data, word);

    // rst_meas_n clears the register, so every write must read its reset value. A clear answered
    // with ERROR must not have started, so word 0 of every table keeps its marker.
    if (kind == 2)
      reg_check(top_addr(GATE_LENGTH), 32'h0, {what, ": GATE_LENGTH after release"});
    if (kind == 3)
      for (int m = 0; m < 3; m++) begin
        reg_read(table_zero(m), after);
        if (resp == ERROR)
          expect_equal($sformatf("%s: channel 0 table %0d word 0 after a clear answered ERROR", what, m), after,
                       32'h0000_C1A0 | 32'(m));
        if (after !== (32'h0000_C1A0 | 32'(m)))
          reg_write(table_zero(m), 32'h0000_C1A0 | 32'(m));
      end
  endtask

  task automatic test_reset_meas_answer();
    int  trial = 0;
    real final_ns;
    real last_error;
    real first_okay;

    $display("CHECK reset_meas: rst_meas_n falls every 5 ns through the last %0d hclk cycles of a transfer; a fall after the answer leaves it OKAY with its own data, and ERROR has no effect",
             ANSWER_STEPS / 4);
    reset_all();
    for (int m = 0; m < 3; m++)
      reg_write(table_zero(m), 32'h0000_C1A0 | 32'(m));
    for (int kind = 0; kind < ANSWER_KINDS; kind++) begin
      answer_cycles_seen = 0;
      for (int step = 0; step < ANSWER_STEPS; step++) begin
        trial++;
        answer_trial(trial, kind, step, HCLK_PERIOD_NS * (answer_cycles(kind) - 6) + 1.25 + 5.0 * step);
      end

      // the answer was final before this time in every trial
      final_ns = HCLK_PERIOD_NS * (answer_cycles_seen - 2) - period_ns;
      last_error = -1.0;
      first_okay = -1.0;
      for (int step = 0; step < ANSWER_STEPS; step++) begin
        if (answer_resp[step] == ERROR)
          last_error = answer_offset[step];
        if (answer_resp[step] == OKAY && first_okay < 0.0)
          first_okay = answer_offset[step];
        if (answer_offset[step] > final_ns) begin
          answer_late++;
          checks++;
          if (answer_resp[step] != OKAY)
            fail($sformatf("%s, rst_meas_n falls %0.2f ns after the address edge, after the answer (final by %0.2f ns): expected OKAY, got %s",
                           answer_name(kind), answer_offset[step], final_ns, resp_name(answer_resp[step])));
        end
      end
      $display("reset_meas: %s, data phase %0d hclk cycles, last ERROR for a fall at %0.2f ns, first OKAY at %0.2f ns after the address edge, OKAY required after %0.2f ns",
               answer_name(kind), answer_cycles_seen, last_error, first_okay, final_ns);
      checks++;
      if (answer_cycles_seen == 0)
        fail($sformatf("%s: no transfer of the sweep was answered OKAY", answer_name(kind)));
    end
    $display("reset_meas: %0d transfers with rst_meas_n falling near the answer, %0d OKAY, %0d falls after the answer",
             answer_trials, answer_okay, answer_late);
    expect_true($sformatf("the answer sweep has transfers answered ERROR (%0d of %0d OKAY)", answer_okay, answer_trials),
                answer_okay < answer_trials);
  endtask

  // RUN: RESET_FAB
  task automatic pulse_hresetn_during(input logic write, input logic [31:0] addr, input logic [31:0] wdata, input int delay,
                                      input int low_cycles, output int resp, output logic [31:0] data);
    data = 32'h0;
    fork
      if (write)
        master.write(addr, wdata, resp);
      else
        master.read(addr, data, resp);
      begin
        repeat (delay) @(posedge hclk);
        #1.0 hresetn = 1'b0;
      end
    join
    repeat (low_cycles) @(posedge hclk);
    #1.0 hresetn = 1'b1;
  endtask

  task automatic test_reset_fab();
    logic [31:0] data;
    longint      start;
    int          resp;
    int          cut = 0;

    $display("CHECK reset_fab: hresetn alone during SRAM reads and an acquisition, transfers in the first cycle after release, clk_meas side kept");
    reset_all();
    clear_tables();

    // irq during hresetn: low while hresetn is low, back once the enabled status shows again
    reg_write(top_addr(CTRL), CLEAR);
    wait_irq_status(2, 200);
    reg_write(top_addr(IRQ_ENABLE), 32'h4);
    wait_irq_pin(1'b1, 10);
    @(posedge hclk);
    #1.0 hresetn = 1'b0;
    #1.0;
    checks++;
    if (irq !== 1'b0)
      fail($sformatf("irq %b 1 ns after hresetn fell, before the next hclk edge, expected 0", irq));
    repeat (2) @(posedge hclk);
    #1.0;
    checks++;
    if (irq !== 1'b0)
      fail($sformatf("irq %b while hresetn is low, expected 0", irq));
    hresetn = 1'b1;
    wait_irq_pin(1'b1, 10);
    reg_write(top_addr(IRQ_ENABLE), 32'h0);
    reg_write(top_addr(IRQ_STATUS), 32'h4);
    wait_irq_pin(1'b0, 10);

    reg_write(channel_addr(2, HIST + 100), 32'h1111_2222);
    reg_write(channel_addr(2, HIST + 200), 32'h3333_4444);
    reg_write(channel_addr(1, PAT_SUM + 10), 32'h5555_6666);
    reg_write(top_addr(GATE_LENGTH), 32'h0000_0123);

    // hresetn during a slow SRAM read, then a read and a write at once
    for (int delay = 1; delay <= 10; delay++) begin
      pulse_hresetn_during(1'b0, channel_addr(2, HIST + 100), 32'h0, delay, 1 + delay % 2, resp, data);
      expect_true($sformatf("read with hresetn after %0d cycles is cut or OKAY (got %s)", delay, resp_name(resp)), resp != ERROR);
      if (resp == ABORTED)
        cut++;
      else
        expect_equal("HIST[100] read that finished before hresetn", data, 32'h1111_2222);
      master.queue_count = 0;
      if (delay % 2 == 0) begin
        master.push(1'b0, channel_addr(2, HIST + 200), 32'h0, 3'd2);
        master.push(1'b1, top_addr(GATE_LENGTH), 32'h0000_0400 + 32'(delay), 3'd2);
      end else begin
        master.push(1'b1, top_addr(GATE_LENGTH), 32'h0000_0400 + 32'(delay), 3'd2);
        master.push(1'b0, channel_addr(2, HIST + 200), 32'h0, 3'd2);
      end
      master.execute();
      for (int j = 0; j < 2; j++)
        expect_true($sformatf("transfer %0d in the first cycle after hresetn completes OKAY (got %s)", j, resp_name(master.queue_resp[j])),
                    master.queue_resp[j] == OKAY);
      expect_equal("HIST[200] read in the first cycle after hresetn", master.queue_rdata[delay % 2 == 0 ? 0 : 1], 32'h3333_4444);
      reg_check(top_addr(GATE_LENGTH), 32'h0000_0400 + 32'(delay), "GATE_LENGTH written in the first cycle after hresetn");
    end
    $display("reset_fab: hresetn cut %0d of 10 SRAM reads in flight", cut);
    expect_true($sformatf("hresetn cut %0d of 10 reads in flight", cut), cut >= 5);
    reg_check(channel_addr(2, HIST + 100), 32'h1111_2222, "HIST[100] after its reads were cut");

    // one-cycle hresetn during a read or idle, then transfers after a gap
    for (int delay = 0; delay <= 9; delay++)
      for (int gap = 0; gap <= 3; gap++) begin
        if (delay < 2) begin
          repeat (delay + 1)
            reg_read(top_addr(ID), data);
          master.cycles(gap);
          @(posedge hclk);
          #1.0 hresetn = 1'b0;
          @(posedge hclk);
          #1.0 hresetn = 1'b1;
        end else begin
          pulse_hresetn_during(1'b0, channel_addr(2, HIST + 100), 32'h0, delay, 1, resp, data);
        end
        master.cycles(gap);
        master.queue_count = 0;
        master.push(1'b0, top_addr(GATE_LENGTH), 32'h0, 3'd2);
        master.push(1'b0, channel_addr(2, HIST + 200), 32'h0, 3'd2);
        master.execute();
        for (int j = 0; j < 2; j++)
          expect_true($sformatf("read %0d, %0d cycles after an hresetn at cycle %0d, completes OKAY (got %s)", j, gap, delay,
                                resp_name(master.queue_resp[j])), master.queue_resp[j] == OKAY);
        expect_equal($sformatf("GATE_LENGTH read %0d cycles after hresetn", gap), master.queue_rdata[0], 32'h0000_040A);
        expect_equal($sformatf("HIST[200] read %0d cycles after hresetn", gap), master.queue_rdata[1], 32'h3333_4444);
      end

    // hresetn during a write: it completes whole or has no effect
    pulse_hresetn_during(1'b1, channel_addr(1, PAT_SUM + 10), 32'h7777_8888, 4, 2, resp, data);
    reg_read(channel_addr(1, PAT_SUM + 10), data);
    expect_true($sformatf("PAT_SUM[10] after a cut write is the old or the new word (got 0x%08h)", data),
                data == 32'h5555_6666 || data == 32'h7777_8888);

    // hresetn during an acquisition
    reg_write(channel_addr(0, CONFIG), 32'h3);
    reg_write(top_addr(IRQ_ENABLE), 32'h1);
    arm_window(200, 1500, 4'hF, start);
    start_random(4'hF, start - 16, start + 1520, start, start + 1500);
    wait_meas(start + 300);
    pulse_hresetn_during(1'b0, channel_addr(0, EDGE_COUNT), 32'h0, 5, 2, resp, data);
    master.queue_count = 0;
    master.push(1'b1, top_addr(GATE_LENGTH), 32'h0000_0007, 3'd2);
    master.push(1'b0, top_addr(GATE_START_LO), 32'h0, 3'd2);
    master.execute();
    expect_true("write in the first cycle after hresetn during acquisition completes OKAY", master.queue_resp[0] == OKAY);
    expect_true("read in the first cycle after hresetn during acquisition completes OKAY", master.queue_resp[1] == OKAY);
    expect_equal("GATE_START_LO read in the first cycle after hresetn", master.queue_rdata[1], start[31:0]);
    wait_meas(start + 900);
    pulse_hresetn_during(1'b0, top_addr(STATUS), 32'h0, 3, 1, resp, data);
    wait_meas(start + 1540);
    stim_mode = STIM_OFF;
    wait_idle(200);

    reg_check(top_addr(IRQ_STATUS), 32'h1, "IRQ_STATUS after the acquisition");
    wait_irq_pin(1'b1, 10);
    for (int k = 0; k < 4; k++)
      reg_check(channel_addr(k, EDGE_COUNT), 32'(random_counts[k]), $sformatf("channel %0d EDGE_COUNT after hresetn pulses", k));
    reg_check(top_addr(GATE_LENGTH), 32'h0000_0007, "GATE_LENGTH");
    reg_check(top_addr(GATE_START_LO), start[31:0], "GATE_START_LO");
    reg_check(top_addr(IRQ_ENABLE), 32'h1, "IRQ_ENABLE");
    reg_check(channel_addr(0, CONFIG), 32'h3, "channel 0 CONFIG");
  endtask

  // RUN: RESET_FAB IN CAPTURE MODE
  localparam int TOP_READ = 0;
  localparam int TOP_WRITE = 1;
  localparam int CHANNEL_READ = 2;
  localparam int CHANNEL_WRITE = 3;
  localparam int SRAM_READ = 4;
  localparam int SRAM_WRITE = 5;
  localparam int KINDS = 6;
  localparam int REGISTER_WORDS = 6;                    // GATE_LENGTH, GATE_START_LO, UI_INIT of channels 0 to 3
  localparam int KNOWN_WORDS = 10;                      // and an SRAM word in each channel
  localparam int COUNT_WORD = 8;                        // the SRAM word in a 16-bit memory
  localparam int GAPS = 7;                              // idle cycles before the first transfer after release
  localparam real SHIFT_PERIOD_NS = 40.0;

  logic [31:0]     known_addr [KNOWN_WORDS];
  logic [31:0]     known_value [KNOWN_WORDS];
  logic [31:0]     known_new [KNOWN_WORDS];             // word of a cut write
  logic            known_open [KNOWN_WORDS];            // a cut write may or may not have taken effect
  int              known_serial = 0;
  logic [31:0]     last_read_data = 32'h0;              // left in the bridge by the last read
  logic            last_read_valid = 1'b0;
  int              kind_pulses [KINDS];
  int              kind_cut [KINDS];
  int              kind_idle [KINDS];                   // pulses on an idle bus before a transfer of the kind
  int              kind_errors [KINDS];
  int              kind_stale [KINDS];
  int              kind_lost [KINDS];                   // writes that ended OKAY without effect
  logic [GAPS-1:0] kind_cut_gaps [KINDS];               // gaps before a first transfer of the kind, after a pulse at a transfer
  logic [GAPS-1:0] kind_idle_gaps [KINDS];              // and after a pulse on an idle bus

  function automatic string kind_name(input int kind);
    case (kind)
      TOP_READ: return "top register read";
      TOP_WRITE: return "top register write";
      CHANNEL_READ: return "channel register read";
      CHANNEL_WRITE: return "channel register write";
      SRAM_READ: return "SRAM read";
      default: return "SRAM write";
    endcase
  endfunction

  function automatic logic kind_write(input int kind);
    return kind == TOP_WRITE || kind == CHANNEL_WRITE || kind == SRAM_WRITE;
  endfunction

  function automatic int kind_word(input int kind, input int select);
    case (kind)
      TOP_READ, TOP_WRITE: return select % 2;
      CHANNEL_READ, CHANNEL_WRITE: return 2 + select % 4;
      default: return REGISTER_WORDS + select % 4;
    endcase
  endfunction

  function automatic string gap_list(input logic [GAPS-1:0] gaps);
    string text = "";
    for (int gap = 0; gap < GAPS; gap++)
      if (gaps[gap])
        text = text == "" ? $sformatf("%0d", gap) : $sformatf("%s %0d", text, gap);
    if (text == "")
      text = "none";
    return text;
  endfunction

  // The top nibble names the register, so that neither the ID word nor a word of another
  // register can pass for it.
  function automatic logic [31:0] known_word(input int index, input int serial);
    if (index < 2)
      return {4'(index + 1), 28'(serial)};
    if (index == COUNT_WORD)
      return {16'h0, 4'(index + 1), 12'(serial)};
    return {8'h0, 4'(index + 1), 20'(serial)};
  endfunction

  task automatic judge_response(input int kind, input int resp, input string what);
    checks++;
    if (resp == ERROR) begin
      kind_errors[kind]++;
      fail($sformatf("%s: ERROR", what));
    end else if (resp != OKAY) begin
      fail($sformatf("%s: %s", what, resp_name(resp)));
    end
  endtask

  task automatic judge_known_read(input int kind, input int index, input int resp, input logic [31:0] data,
                                  input logic [31:0] stale_word, input logic stale_valid, input string stale_name,
                                  input string what);
    string source;
    string other;
    judge_response(kind, resp, what);
    if (resp != OKAY)
      return;
    checks++;
    if (data === known_value[index] || (known_open[index] && data === known_new[index])) begin
      known_value[index] = data;
      known_open[index] = 1'b0;
      return;
    end
    source = "";
    if (data === ID_VALUE)
      source = " (the ID word)";
    else if (stale_valid && data === stale_word)
      source = $sformatf(" (%s)", stale_name);
    if (source != "")
      kind_stale[kind]++;
    other = "";
    if (known_open[index])
      other = $sformatf(" or 0x%08h", known_new[index]);
    fail($sformatf("%s of 0x%08h: 0x%08h with OKAY%s, expected 0x%08h%s", what, known_addr[index], data, source,
                   known_value[index], other));
  endtask

  // A register write that ended OKAY must show in the read behind it. SRAM words keep their
  // held word, because test mode holds the SRAMs off.
  task automatic judge_write_readback(input int kind, input int index, input logic [31:0] wdata, input int write_resp,
                                      input int read_resp, input logic [31:0] data, input string what);
    logic [31:0] old_word;
    logic        lost;
    old_word = known_value[index];
    judge_response(kind, write_resp, what);
    if (index >= REGISTER_WORDS || write_resp != OKAY) begin
      judge_known_read(kind, index, read_resp, data, 32'h0, 1'b0, "", {what, ", read-back"});
      return;
    end
    lost = read_resp == OKAY && data !== wdata && (data === old_word || (known_open[index] && data === known_new[index]));
    known_open[index] = 1'b0;
    if (lost) begin
      checks++;
      kind_lost[kind]++;
      known_value[index] = data;
      fail($sformatf("%s: 0x%08h to 0x%08h ended OKAY without effect, read back 0x%08h", what, wdata,
                     known_addr[index], data));
      return;
    end
    known_value[index] = wdata;
    judge_known_read(kind, index, read_resp, data, 32'h0, 1'b0, "", {what, ", read-back"});
  endtask

  // Cycles from the master's first falling edge to the one that takes the response
  task automatic measure_transfer(input logic write, input logic [31:0] addr, input logic [31:0] wdata, output int span);
    int          resp;
    logic [31:0] data;
    real         begin_ns;
    @(posedge shift_clock);
    #1.0;
    begin_ns = $realtime;
    if (write)
      master.write(addr, wdata, resp);
    else
      master.read(addr, data, resp);
    span = int'($floor(($realtime - begin_ns) / SHIFT_PERIOD_NS));
    expect_true($sformatf("transfer at 0x%08h in capture mode completes OKAY (got %s)", addr, resp_name(resp)), resp == OKAY);
  endtask

  // The first transfer after release, of first_kind after gap idle cycles, and a read behind it:
  // the read-back of a write, or another known word after a read.
  task automatic transfers_after_release(input int kind, input int first_kind, input int select, input int gap,
                                         input logic [31:0] stale_word, input logic stale_valid, input string stale_name,
                                         input string what);
    int          index;
    int          other;
    logic        write;
    logic [31:0] wdata;
    string       label;

    index = kind_word(first_kind, select);
    write = kind_write(first_kind);
    other = write ? index : (index + 1 + select % 4) % KNOWN_WORDS;
    wdata = 32'h0;
    if (write) begin
      known_serial++;
      wdata = known_word(index, known_serial);
    end
    label = $sformatf("%s: gap %0d, then %s", what, gap, kind_name(first_kind));

    repeat (gap) @(posedge shift_clock);
    master.queue_count = 0;
    master.push(write, known_addr[index], wdata, 3'd2);
    master.push(1'b0, known_addr[other], 32'h0, 3'd2);
    fork
      master.execute();
      begin
        @(posedge shift_clock);
        expect_true({label, ": on the bus at the first edge after the gap"}, htrans == 2'b10 && hreadyout);
      end
    join
    last_read_data = master.queue_rdata[1];
    last_read_valid = master.queue_resp[1] == OKAY;

    if (write) begin
      judge_write_readback(kind, index, wdata, master.queue_resp[0], master.queue_resp[1], master.queue_rdata[1], label);
    end else begin
      judge_known_read(kind, index, master.queue_resp[0], master.queue_rdata[0], stale_word, stale_valid, stale_name, label);
      judge_known_read(kind, other, master.queue_resp[1], master.queue_rdata[1], stale_word, stale_valid, stale_name,
                       {label, ", and the read behind it"});
    end
  endtask

  // One hresetn pulse during a transfer of the given kind. It falls after edge delay of the
  // transfer (edge 0 takes its address), holds low_cycles rising edges of clk_shift0 and is
  // released 1 ns after the last, so that the master's next falling edge puts the first transfer
  // after it on the bus for the first edge out of reset, or gap edges later. Steps 0 and 2 are
  // one-cycle pulses, 1 and 3 three-cycle pulses, and steps 2 and 3 move the toggle level.
  task automatic shift_pulse_trial(input int kind, input int delay, input int step, input int gap, input int slot,
                                   input int first_kind);
    real         phase_ns = 2.5 + 5.0 * slot;
    int          low_cycles = step % 2 == 0 ? 1 : 3;
    logic        extra_read = step / 2 == 1;
    int          select = delay + step;
    int          cut_index;
    logic        cut_write;
    logic [31:0] cut_addr;
    logic [31:0] cut_wdata;
    logic [31:0] cut_data;
    logic [31:0] cut_word;
    logic        cut_valid;                             // cut_word is what the cut read would return
    logic [31:0] sram_addr;
    logic        sram_kind;
    int          first;
    int          second;
    logic        second_write;
    logic [31:0] second_wdata;
    int          resp;
    string       what;

    what = $sformatf("%s, %0d-cycle hresetn from %0.1f ns after edge %0d of the transfer", kind_name(kind), low_cycles,
                     phase_ns, delay);
    sram_kind = kind == SRAM_READ || kind == SRAM_WRITE;
    case ((delay + step / 2) % 3)
      0: sram_addr = channel_addr(select % 4, HIST + 17);
      1: sram_addr = channel_addr(select % 4, PAT_SUM + 33);
      default: sram_addr = channel_addr(select % 4, PAT_COUNT + 65);
    endcase
    case (kind)
      TOP_READ, TOP_WRITE: cut_index = select % 2;
      CHANNEL_READ, CHANNEL_WRITE: cut_index = 2 + select % 4;
      default: cut_index = -1;
    endcase
    cut_write = kind_write(kind);
    cut_addr = sram_kind ? sram_addr : known_addr[cut_index];
    cut_wdata = 32'hC0DE_0000 | 32'(select);
    if (cut_write && !sram_kind) begin
      known_serial++;
      cut_wdata = known_word(cut_index, known_serial);
    end

    // The pulse clears the request toggle, so an extra read sets the level that it clears.
    if (extra_read) begin
      master.read(top_addr(ID), cut_data, resp);
      judge_response(kind, resp, {what, ": ID read before the transfer"});
      if (resp == OKAY)
        expect_equal({what, ": ID read before the transfer"}, cut_data, ID_VALUE);
    end

    // transfer and pulse
    kind_pulses[kind]++;
    cut_data = 32'h0;
    @(posedge shift_clock);
    #1.0;
    fork
      if (cut_write)
        master.write(cut_addr, cut_wdata, resp);
      else
        master.read(cut_addr, cut_data, resp);
      begin
        repeat (delay + 1) @(posedge shift_clock);
        #(phase_ns) hresetn = 1'b0;
        repeat (low_cycles) @(posedge shift_clock);
        #1.0 hresetn = 1'b1;
      end
    join

    cut_valid = !cut_write && !sram_kind;
    cut_word = sram_kind ? 32'h0 : known_value[cut_index];
    if (resp == ABORTED) begin
      kind_cut[kind]++;
      if (cut_write && !sram_kind) begin
        known_new[cut_index] = cut_wdata;
        known_open[cut_index] = 1'b1;
      end
    end else if (cut_write || sram_kind) begin
      judge_response(kind, resp, {what, ": the transfer, not cut"});
      if (resp == OKAY && !sram_kind)
        known_value[cut_index] = cut_wdata;
    end else begin
      judge_known_read(kind, cut_index, resp, cut_data, 32'h0, 1'b0, "", {what, ": the read, not cut"});
    end

    if (gap > 0) begin
      transfers_after_release(kind, first_kind, select, gap, cut_word, cut_valid, "the data of the cut read", what);
      kind_cut_gaps[first_kind][gap] = 1'b1;
      return;
    end

    // two transfers in the first cycles after release
    first = sram_kind ? select % REGISTER_WORDS
                      : cut_write ? cut_index : (cut_index + 1 + (delay + step / 2) % 5) % REGISTER_WORDS;
    second = (first + 3) % REGISTER_WORDS;
    second_write = !sram_kind && delay % 2 == 1;
    master.queue_count = 0;
    master.push(1'b0, known_addr[first], 32'h0, 3'd2);
    if (sram_kind) begin
      master.push(1'b0, sram_addr, 32'h0, 3'd2);
    end else if (second_write) begin
      known_serial++;
      second_wdata = known_word(second, known_serial);
      master.push(1'b1, known_addr[second], second_wdata, 3'd2);
    end else begin
      master.push(1'b0, known_addr[second], 32'h0, 3'd2);
    end
    fork
      master.execute();
      begin
        @(posedge shift_clock);
        expect_true({what, ": first transfer after release on the bus at the first edge"}, htrans == 2'b10 && hreadyout);
      end
    join
    kind_cut_gaps[first < 2 ? TOP_READ : CHANNEL_READ][0] = 1'b1;
    last_read_data = master.queue_rdata[1];
    last_read_valid = !second_write && master.queue_resp[1] == OKAY;

    judge_known_read(kind, first, master.queue_resp[0], master.queue_rdata[0], cut_word, cut_valid,
                     "the data of the cut read", {what, ": first read after release"});
    if (sram_kind) begin
      judge_response(kind, master.queue_resp[1], {what, ": SRAM read after release"});
    end else if (second_write) begin
      judge_response(kind, master.queue_resp[1], $sformatf("%s: write of 0x%08h after release", what, known_addr[second]));
      if (master.queue_resp[1] == OKAY)
        known_value[second] = second_wdata;
    end else begin
      judge_known_read(kind, second, master.queue_resp[1], master.queue_rdata[1], cut_word, cut_valid,
                       "the data of the cut read", {what, ": second read after release"});
    end
  endtask

  // One hresetn pulse on an idle bus. Every trial ends with two transfers, so both toggles are at
  // 0 here, and one read more leaves them at 1. The data of the last read stays in the bridge, so
  // the transfers after release must not return it.
  task automatic idle_pulse_trial(input int kind, input int gap, input int slot, input int low_cycles, input logic level,
                                  input int select);
    real   phase_ns = 2.5 + 5.0 * slot;
    int    index;
    int    resp;
    string what;

    what = $sformatf("idle bus, toggles at %0d, %0d-cycle hresetn from %0.1f ns after an edge", level, low_cycles, phase_ns);
    kind_idle[kind]++;

    // a word clear of the transfers after release
    if (level) begin
      index = (kind_word(kind, select) + 6) % KNOWN_WORDS;
      master.read(known_addr[index], last_read_data, resp);
      last_read_valid = resp == OKAY;
      judge_known_read(kind, index, resp, last_read_data, 32'h0, 1'b0, "", {what, ": read before hresetn"});
    end

    @(posedge shift_clock);
    #(phase_ns) hresetn = 1'b0;
    repeat (low_cycles) @(posedge shift_clock);
    #1.0 hresetn = 1'b1;

    transfers_after_release(kind, kind, select, gap, last_read_data, last_read_valid, "the data of the last read before hresetn",
                            what);
    kind_idle_gaps[kind][gap] = 1'b1;
  endtask

  task automatic test_reset_fab_test();
    int span [KINDS];

    $display("CHECK reset_fab: hresetn alone in capture mode during top, channel and SRAM reads and writes and on an idle bus with both toggle levels, falling every 5 ns of a clk_shift0 period, over 1 to 3 edges, first transfer 0 to %0d cycles after release", GAPS - 1);
    reset_all();

    // The SRAMs are held in test modes, so a read there returns the word of the last read in
    // functional mode and a write has no effect. Each memory's last read is its known word.
    for (int k = 0; k < 4; k++) begin
      int index = REGISTER_WORDS + k;
      case (k)
        0: known_addr[index] = channel_addr(k, HIST + 40);
        1: known_addr[index] = channel_addr(k, PAT_SUM + 41);
        2: known_addr[index] = channel_addr(k, PAT_COUNT + 42);
        default: known_addr[index] = channel_addr(k, HIST + 43);
      endcase
      known_serial++;
      known_value[index] = known_word(index, known_serial);
      known_open[index] = 1'b0;
      reg_write(known_addr[index], known_value[index]);
      reg_check(known_addr[index], known_value[index], $sformatf("SRAM word 0x%08h written before test mode", known_addr[index]));
    end

    // CAPTURE MODE
    enter_capture_mode();

    // No transfer in shift mode, where the chains move the bridge's flops and hresetn must stay high.
    reg_check(top_addr(ID), ID_VALUE, "ID in capture mode");
    known_addr[0] = top_addr(GATE_LENGTH);
    known_addr[1] = top_addr(GATE_START_LO);
    for (int k = 0; k < 4; k++)
      known_addr[2 + k] = channel_addr(k, UI_INIT);
    for (int i = 0; i < REGISTER_WORDS; i++) begin
      known_serial++;
      known_value[i] = known_word(i, known_serial);
      known_open[i] = 1'b0;
      reg_write(known_addr[i], known_value[i]);
      reg_check(known_addr[i], known_value[i], $sformatf("word 0x%08h written in capture mode", known_addr[i]));
    end
    for (int i = REGISTER_WORDS; i < KNOWN_WORDS; i++)
      reg_check(known_addr[i], known_value[i], $sformatf("SRAM word 0x%08h held in capture mode", known_addr[i]));

    measure_transfer(1'b0, known_addr[1], 32'h0, span[TOP_READ]);
    measure_transfer(1'b1, known_addr[0], known_value[0], span[TOP_WRITE]);
    measure_transfer(1'b0, known_addr[3], 32'h0, span[CHANNEL_READ]);
    measure_transfer(1'b1, known_addr[4], known_value[4], span[CHANNEL_WRITE]);
    measure_transfer(1'b0, channel_addr(1, HIST + 17), 32'h0, span[SRAM_READ]);
    measure_transfer(1'b1, channel_addr(2, PAT_SUM + 33), 32'h0000_5A5A, span[SRAM_WRITE]);

    for (int kind = 0; kind < KINDS; kind++) begin
      kind_pulses[kind] = 0;
      kind_cut[kind] = 0;
      kind_idle[kind] = 0;
      kind_errors[kind] = 0;
      kind_stale[kind] = 0;
      kind_lost[kind] = 0;
      kind_cut_gaps[kind] = '0;
      kind_idle_gaps[kind] = '0;
    end

    // Falls from the address edge to the cycle after the response. Every delay takes all four
    // steps with the first transfer at once, then one step at each gap from 1 to 3, while the
    // bridge is still settling. The idle bus below takes the later gaps.
    for (int kind = 0; kind < KINDS; kind++)
      for (int delay = 0; delay <= span[kind]; delay++) begin
        for (int step = 0; step < 4; step++)
          shift_pulse_trial(kind, delay, step, 0, (2 * step + delay) % 8, TOP_READ);
        for (int gap = 1; gap <= 3; gap++)
          shift_pulse_trial(kind, delay, (delay + gap) % 4, gap, (delay + gap + 3 * kind) % 8, (delay + 2 * gap + kind) % KINDS);
      end

    // Idle bus. The one-cycle pulse takes every phase at every gap and level, and a two- or
    // three-cycle pulse every kind.
    for (int gap = 0; gap < GAPS; gap++)
      for (int level = 0; level < 2; level++) begin
        for (int slot = 0; slot < 8; slot++)
          idle_pulse_trial((slot + gap + level) % KINDS, gap, slot, 1, 1'(level), slot + gap);
        for (int kind = 0; kind < KINDS; kind++) begin
          int low_cycles = 2 + (kind + gap + level) % 2;
          idle_pulse_trial(kind, gap, (kind + 3 * gap + 5 * level + low_cycles) % 8, low_cycles, 1'(level),
                           kind + gap + low_cycles);
        end
      end

    for (int kind = 0; kind < KINDS; kind++) begin
      $display("reset_fab: capture mode, %s: %0d pulses at one, %0d cut, %0d on an idle bus before one, first after release at gaps %s after a pulse at a transfer and %s on an idle bus, %0d ERROR, %0d stale, %0d writes lost, %0d cycles a transfer",
               kind_name(kind), kind_pulses[kind], kind_cut[kind], kind_idle[kind], gap_list(kind_cut_gaps[kind]),
               gap_list(kind_idle_gaps[kind]), kind_errors[kind], kind_stale[kind], kind_lost[kind], span[kind]);
      expect_true($sformatf("hresetn cut %0d of %0d %s transfers", kind_cut[kind], kind_pulses[kind], kind_name(kind)),
                  2 * kind_cut[kind] >= kind_pulses[kind]);
      expect_true($sformatf("%s first after release on an idle bus at gaps %s, expected 0 to %0d", kind_name(kind),
                            gap_list(kind_idle_gaps[kind]), GAPS - 1), &kind_idle_gaps[kind]);
    end

    for (int i = 0; i < KNOWN_WORDS; i++)
      reg_check(known_addr[i], known_value[i], $sformatf("word 0x%08h after the pulses", known_addr[i]));

    // FUNCTIONAL MODE AGAIN
    leave_capture_mode();
    reg_check(top_addr(ID), ID_VALUE, "ID after test mode and reset");
    reg_check(top_addr(GATE_LENGTH), 32'h0, "GATE_LENGTH after test mode and reset");
    reg_write(top_addr(GATE_LENGTH), 32'h0000_2468);
    reg_check(top_addr(GATE_LENGTH), 32'h0000_2468, "GATE_LENGTH after test mode and reset");
    reg_check(channel_addr(1, UI_INIT), 32'h0004_0000, "channel 1 UI_INIT after test mode and reset");
  endtask

  // RUN: CONFLICTS
  task automatic test_conflicts();
    logic [31:0] data;
    logic [31:0] first_count;
    longint      start;

    $display("CHECK conflicts: SRAM, calibration, CTRL and BIST_CTRL requests during clear, acquisition and BIST");
    reset_all();
    clear_tables();

    // edges while idle are ignored
    start_random(4'h7, meas_time + 2, meas_time + 300, 0, 0);
    wait_meas(stim_last + 4);
    stim_mode = STIM_OFF;
    reg_check(channel_addr(0, CH_STATUS), 32'h0, "channel 0 STATUS after edges while idle");
    reg_check(channel_addr(0, EDGE_COUNT), 32'h0, "channel 0 EDGE_COUNT after edges while idle");

    reg_write(channel_addr(3, HIST + 17), 32'h0BAD_F00D);
    reg_write(channel_addr(3, PAT_SUM + 3), 32'h5A5A_0003);
    reg_write(channel_addr(3, CAL + 9), 32'h0042_0123);
    reg_write(channel_addr(3, CONFIG), 32'h2);

    // during acquisition
    arm_window(400, 1200, 4'hF, start);
    start_random(4'h7, start - 16, start + 1216, start, start + 1200);
    wait_meas(start + 40);
    reg_check(top_addr(STATUS), 32'h2, "STATUS during acquisition");
    reg_write(channel_addr(3, HIST + 17), 32'h1, ERROR);
    reg_read(channel_addr(3, HIST + 17), data, ERROR);
    reg_write(channel_addr(3, PAT_SUM + 3), 32'h1, ERROR);
    reg_read(channel_addr(3, PAT_COUNT + 3), data, ERROR);
    reg_write(channel_addr(3, CAL + 9), 32'h1, ERROR);
    reg_read(channel_addr(0, CAL), data, ERROR);
    reg_write(channel_addr(3, CONFIG), 32'h5, ERROR);
    reg_write(top_addr(BIST_CTRL), 32'h1, ERROR);
    reg_check(top_addr(BIST_STATUS), 32'h0, "BIST_STATUS after a refused start");
    reg_write(top_addr(CTRL), ARM, ERROR);
    reg_write(top_addr(CTRL), CLEAR, ERROR);
    reg_write(top_addr(CTRL), ARM | ABORT, ERROR);
    reg_write(top_addr(CTRL), CLEAR | ABORT, ERROR);
    reg_check(top_addr(STATUS), 32'h2, "STATUS after refused CTRL writes");
    reg_read(channel_addr(0, EDGE_COUNT), first_count);
    reg_read(channel_addr(0, EDGE_COUNT), data);
    expect_true($sformatf("EDGE_COUNT read during acquisition grows (%0d, then %0d)", first_count, data), data > first_count);
    reg_check(channel_addr(0, CH_STATUS), 32'h1, "channel 0 STATUS during acquisition");
    reg_check(channel_addr(3, CH_STATUS), 32'h0, "channel 3 STATUS during acquisition without edges");
    reg_write(top_addr(GATE_LENGTH), 32'h5);
    wait_meas(start + 1230);
    stim_mode = STIM_OFF;
    wait_idle(200);

    reg_check(top_addr(IRQ_STATUS), 32'h1, "IRQ_STATUS after the acquisition");
    for (int k = 0; k < 4; k++)
      reg_check(channel_addr(k, EDGE_COUNT), 32'(random_counts[k]), $sformatf("channel %0d EDGE_COUNT", k));
    reg_check(channel_addr(3, HIST + 17), 32'h0BAD_F00D, "channel 3 HIST[17] after refused writes");
    reg_check(channel_addr(3, PAT_SUM + 3), 32'h5A5A_0003, "channel 3 PAT_SUM[3] after refused writes");
    reg_check(channel_addr(3, CAL + 9), 32'h0042_0123, "channel 3 CAL[9] after refused writes");
    reg_check(channel_addr(3, CONFIG), 32'h2, "channel 3 CONFIG after refused writes");
    reg_write(top_addr(CTRL), ABORT);
    reg_write(top_addr(IRQ_STATUS), 32'h7);

    // during clear
    reg_write(top_addr(CTRL), CLEAR);
    reg_read(channel_addr(0, HIST + 1), data, ERROR);
    reg_write(channel_addr(1, CAL + 2), 32'h1, ERROR);
    reg_write(top_addr(CTRL), ARM, ERROR);
    reg_write(top_addr(BIST_CTRL), 32'h1, ERROR);
    reg_write(top_addr(CTRL), ABORT);
    wait_irq_status(2, 200);
    reg_check(top_addr(IRQ_STATUS), 32'h4, "IRQ_STATUS after a clear with refused requests");
    reg_check(channel_addr(1, CAL + 2), cal_identity(2), "channel 1 CAL[2] after a refused write");
    reg_write(top_addr(IRQ_STATUS), 32'h7);

    // during BIST
    reg_write(top_addr(BIST_CTRL), 32'h1);
    reg_check(top_addr(STATUS), 32'h10, "STATUS while BIST runs");
    reg_write(top_addr(CTRL), ARM, ERROR);
    reg_write(top_addr(CTRL), CLEAR, ERROR);
    reg_write(top_addr(BIST_CTRL), 32'h1, ERROR);
    reg_write(channel_addr(3, HIST + 17), 32'h1, ERROR);
    reg_read(channel_addr(1, PAT_COUNT + 4), data, ERROR);
    reg_write(channel_addr(3, CAL + 9), 32'h1, ERROR);
    reg_write(channel_addr(2, CONFIG), 32'h7, ERROR);
    reg_write(top_addr(GATE_START_LO), 32'h0000_0999);
    reg_read(channel_addr(0, EDGE_COUNT), data);
    wait_bist(1500);
    reg_check(top_addr(BIST_STATUS), 32'h2, "BIST_STATUS after a run with refused requests");
    reg_check(top_addr(IRQ_STATUS), 32'h2, "IRQ_STATUS after BIST with refused CTRL requests");
    reg_check(top_addr(STATUS), 32'h0, "STATUS after BIST");
    reg_check(top_addr(GATE_START_LO), 32'h0000_0999, "GATE_START_LO written during BIST");
    reg_check(channel_addr(3, CAL + 9), 32'h0042_0123, "channel 3 CAL[9] after BIST");
    reg_check(channel_addr(2, CONFIG), 32'h0, "channel 2 CONFIG after a refused write");
    reg_check(channel_addr(3, HIST + 17), 32'h0, "channel 3 HIST[17] after BIST");
  endtask

  // RUN: BIST
  task automatic wait_bist(input int limit);
    logic [31:0] data;
    int polls = 0;
    data = 32'h0;
    while (!data[1] && polls < limit) begin
      reg_read(top_addr(BIST_STATUS), data);
      polls++;
    end
    expect_true($sformatf("BIST done within %0d polls", limit), data[1]);
  endtask

  // A BIST cut by rst_meas_n leaves the SRAMs as the March left them. In up(r0,w1) of port A the
  // addresses below some b hold ones and the rest zeros, with b the same in every SRAM.
  task automatic cut_bist(input longint cut, input int words [3], input int bases [3], input string names [3],
                          input logic [31:0] masks [3], output int boundary);
    longint start;
    longint nominal;
    int     low = 0;
    int     high = 512;
    logic [31:0] data;

    reg_write(top_addr(BIST_CTRL), 32'h1);
    start = meas_time;
    wait_meas(start + cut);
    @(posedge clk_meas);
    #(period_ns * 0.3) rst_meas_n = 1'b0;
    #100.0;
    @(posedge clk_meas);
    #(period_ns * 0.6) rst_meas_n = 1'b1;
    #200.0;
    reg_check(top_addr(BIST_STATUS), 32'h0, "BIST_STATUS after a cut BIST");

    while (low < high) begin
      int middle = (low + high) / 2;
      reg_read(channel_addr(0, HIST + middle), data);
      if (data == 32'hFFFF_FFFF)
        low = middle + 1;
      else
        high = middle;
    end
    nominal = (cut - 512) / 2;
    $display("BIST cut %0d cycles after the start: ones below address %0d, nominal %0d", cut, low, nominal);
    expect_true($sformatf("BIST cut after %0d cycles leaves ones below address %0d, near %0d", cut, low, nominal),
                low >= nominal - 8 && low <= nominal + 8);

    for (int k = 0; k < 4; k++)
      for (int m = 0; m < 3; m++) begin
        int first = low - 8;
        read_block(channel_addr(k, bases[m] + first), 16, 0);
        for (int i = 0; i < 16; i++) begin
          logic [31:0] want = (first + i < low) ? masks[m] : 32'h0;
          expect_equal($sformatf("channel %0d %s[%0d] after a BIST cut with ones below %0d", k, names[m], first + i, low),
                       readback[i], want);
        end
      end
    boundary = low;
  endtask

  task automatic test_bist();
    logic [31:0] data;
    longint      start;
    longint      bist_cycles;
    int          words [3] = '{512, 256, 256};
    int          bases [3] = '{HIST, PAT_SUM, PAT_COUNT};
    string       names [3] = '{"HIST", "PAT_SUM", "PAT_COUNT"};
    logic [31:0] masks [3] = '{32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0000_FFFF};
    int          boundary;

    $display("CHECK bist: March C- on all twelve SRAMs, done without fail flags, tables overwritten, cycle count");
    reset_all();
    for (int k = 0; k < 4; k++)
      for (int m = 0; m < 3; m++) begin
        reg_write(channel_addr(k, bases[m]), 32'hA5A5_5A5A & masks[m]);
        reg_write(channel_addr(k, bases[m] + words[m] - 1), 32'h5A5A_A5A5 & masks[m]);
        reg_check(channel_addr(k, bases[m]), 32'hA5A5_5A5A & masks[m], $sformatf("channel %0d %s[0] before BIST", k, names[m]));
        reg_check(channel_addr(k, bases[m] + words[m] - 1), 32'h5A5A_A5A5 & masks[m],
                  $sformatf("channel %0d %s[%0d] before BIST", k, names[m], words[m] - 1));
      end
    reg_write(top_addr(IRQ_ENABLE), 32'h2);

    reg_write(top_addr(BIST_CTRL), 32'h1);
    start = meas_time;
    reg_check(top_addr(BIST_STATUS), 32'h1, "BIST_STATUS while running");
    reg_check(top_addr(STATUS), 32'h10, "STATUS while BIST runs");
    while (irq !== 1'b1 && meas_time < start + 20000)
      @(posedge clk_meas);
    bist_cycles = meas_time - start;
    expect_true("irq rises at the end of BIST", irq === 1'b1);
    $display("FIGURE bist_cycles %0d", bist_cycles);
    expect_true($sformatf("BIST takes %0d cycles, within 5%% of 10,300", bist_cycles), bist_cycles >= 9785 && bist_cycles <= 10815);

    reg_check(top_addr(BIST_STATUS), 32'h2, "BIST_STATUS: done, no fail flag");
    reg_check(top_addr(IRQ_STATUS), 32'h2, "IRQ_STATUS after BIST");
    reg_check(top_addr(STATUS), 32'h0, "STATUS after BIST");
    for (int k = 0; k < 4; k++)
      for (int m = 0; m < 3; m++) begin
        reg_check(channel_addr(k, bases[m]), 32'h0, $sformatf("channel %0d %s[0] after BIST", k, names[m]));
        reg_check(channel_addr(k, bases[m] + words[m] - 1), 32'h0, $sformatf("channel %0d %s[%0d] after BIST", k, names[m], words[m] - 1));
      end
    reg_write(top_addr(IRQ_STATUS), 32'h2);
    wait_irq_pin(1'b0, 10);

    // the host reaches every SRAM again
    for (int k = 0; k < 4; k++)
      for (int m = 0; m < 3; m++) begin
        logic [31:0] value = (32'h1357_9BDF + 32'(k * 3 + m)) & masks[m];
        reg_write(channel_addr(k, bases[m] + 77), value);
        reg_check(channel_addr(k, bases[m] + 77), value, $sformatf("channel %0d %s[77] written after BIST", k, names[m]));
      end

    // BIST cut by rst_meas_n, repeated until one cut ends on an odd address
    boundary = 0;
    for (int i = 0; i < 6 && !boundary[0]; i++)
      cut_bist(720 + 3 * i, words, bases, names, masks, boundary);
    expect_true("a BIST cut ended on an odd address", boundary[0]);

    // the tables work again
    clear_tables();
    reg_write(channel_addr(1, HIST + 300), 32'h0000_0300);
    reg_check(channel_addr(1, HIST + 300), 32'h0000_0300, "channel 1 HIST[300] after BIST");
  endtask

  // RUN: SCAN_SHIFT
  // Sends edges in consecutive shift clock cycles, rising first and then falling and rising in
  // turn, as short pulses on every TDC valid pin around its own sampling instant, which is
  // offset_ns after the rising edge of that partition's shift clock.
  task automatic pulse_tdc(input real offset_ns, input int count);
    @(posedge shift_clock);
    for (int k = 0; k < 4; k++)
      fork
        automatic int channel = k;
        begin
          #(40.0 + 10.0 * channel + offset_ns - 4.0);
          for (int i = 0; i < count; i++) begin
            tdc_valid[channel] = 1'b1;
            tdc_edge[channel] = i % 2 == 0;
            tdc_code[channel] = 8'h0;
            #8.0;
            tdc_valid[channel] = 1'b0;
            tdc_edge[channel] = 1'b0;
            #32.0;
          end
        end
      join_none
    #(40.0 * count + 80.0);
  endtask

  // Marker word of channel k and memory m (histogram, sums, counts), held by no other SRAM word
  function automatic logic [31:0] kept_word(input int k, input int m);
    logic [31:0] words [3] = '{32'h3C5A_0300, 32'h5AC3_0200, 32'h0000_A5C3};
    return words[m] ^ (32'(k) << 4);
  endfunction

  logic shift_traffic = 1'b0;

  task automatic drive_random_ahb();
    logic [31:0] word;
    word = $urandom;
    master.hsel = word[0] | word[1];
    master.htrans = word[3:2];
    master.hwrite = word[4];
    master.hsize = word[7:5] == 3'd0 ? 3'd0 : 3'd2;
    if (word[10:8] < 3'd3)
      master.haddr = top_addr(32'(word[14:11]));
    else
      master.haddr = channel_addr(32'(word[9:8]), 32'(word[21:11]));
    master.hwdata = $urandom;
  endtask

  task automatic test_scan_shift();
    int          edges = 0;
    int          shift_cycles = 400;
    logic [31:0] data;
    int          indices [4] = '{1, 2, 5, 10};
    int          kept_addr [3] = '{HIST + 300, PAT_SUM + 200, PAT_COUNT + 200};
    string       names [3] = '{"HIST[300]", "PAT_SUM[200]", "PAT_COUNT[200]"};

    $display("CHECK scan_shift: random scan data for %0d shift cycles, scan_phase once per 40 ns from the third clk_test edge, functional again after reset", shift_cycles);
    reset_all();
    clear_tables();

    // marker words, then a zero read on every port A
    for (int k = 0; k < 4; k++)
      for (int m = 0; m < 3; m++)
        reg_write(channel_addr(k, kept_addr[m]), kept_word(k, m));
    for (int k = 0; k < 4; k++)
      for (int m = 0; m < 3; m++)
        reg_check(channel_addr(k, kept_addr[m] + 1), 32'h0, $sformatf("channel %0d word after %s before test mode", k, names[m]));

    reg_check(top_addr(ID), ID_VALUE, "ID before test mode");
    expect_true("scan_phase low in functional mode", scan_phase === 1'b0);

    clk_test_on = 1'b1;
    rst_meas_n = 1'b0;
    repeat (4) @(posedge clk_test);
    test_mode = 1'b1;
    scan_en = 1'b1;
    shift_bus = 1'b1;
    output_change_ns = -1.0;
    scan_in = SCAN_PORTS'({$urandom, $urandom});
    @(negedge clk_test);
    rst_meas_n = 1'b1;

    // Pulse rst_meas_n again in test mode before shifting. A simulation that starts from random
    // flop states needs an asserting edge on the divider's reset, since its clock is still held.
    repeat (2) @(negedge clk_test);
    rst_meas_n = 1'b0;
    repeat (2) @(negedge clk_test);
    rst_meas_n = 1'b1;
    window_start_ns = $realtime;

    // Random AHB inputs on clk_shift0 while the chains shift. In the netlist the flops shift and
    // ignore them. In RTL they leave the slave and both halves of the bridge in whatever state the
    // traffic reaches, with transfers cut at any point, which stands in for the loaded state.
    shift_traffic = 1'b1;
    fork
      while (shift_traffic) begin
        @(negedge shift_clock);
        if (shift_traffic)
          drive_random_ahb();
      end
    join_none

    // Rising edges are counted from the one after test_mode and rst_meas_n are both high. The
    // synchronizer puts the first rise of clk_shift0, and so the first toggle of scan_phase, at
    // the third.
    while (edges < 4 * shift_cycles + 3) begin
      int group;
      @(posedge clk_test);
      edges++;
      @(negedge clk_test);
      checks++;
      if (scan_phase !== 1'(((edges + 1) / 4) % 2))
        fail($sformatf("scan_phase %b after clk_test edge %0d of test mode, expected %b", scan_phase, edges, 1'(((edges + 1) / 4) % 2)));
      group = (edges - 3) % 4;
      if (edges >= 3) begin
        scan_in[8 * group +: 8] = 8'($urandom);
        if (group == 0)
          scan_in[SCAN_PORTS - 1:32] = TOP_SCAN_CHAINS'($urandom);
      end
    end
    $display("FIGURE shift_start_ns %0.3f", window_start_ns);
    $display("FIGURE shift_end_ns %0.3f", $realtime);

    // CAPTURE MODE
    // The host port and the sequencer run on clk_shift0 and partition K on clk_shiftK, so each
    // partition takes its TDC pins 10K ns after the rising edge of clk_shift0 and at no other
    // phase. The PLL started flag shows whether a pulse was taken.
    $display("CHECK scan_shift: host port on clk_shift0 in capture mode, TDC pins taken at the phase of each partition's shift clock, SRAMs held off for host reads and BIST");
    // Both resets low together after the load, timed as the interface note gives them: hresetn
    // 8 ns and rst_meas_n 35 ns after a clk_shift0 edge. The first transfers follow at the tenth
    // edge after release and must all complete with the right data.
    @(negedge shift_clock);
    shift_traffic = 1'b0;
    master.drive_idle();
    master.hsel = 1'b1;
    master.hsize = 3'd2;
    @(posedge shift_clock);
    #8.0 hresetn = 1'b0;
    #27.0 rst_meas_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    #50.0;
    hresetn = 1'b1;
    @(negedge clk_test);
    rst_meas_n = 1'b1;
    repeat (WAKE_SHIFT_EDGE - 1) @(posedge shift_clock);
    master.queue_count = 0;
    master.push(1'b0, top_addr(ID), 32'h0, 3'd2);
    master.push(1'b0, channel_addr(1, UI_INIT), 32'h0, 3'd2);
    master.push(1'b1, top_addr(GATE_LENGTH), 32'h5C0F_0003, 3'd2);
    master.push(1'b0, top_addr(GATE_LENGTH), 32'h0, 3'd2);
    master.push(1'b0, channel_addr(3, HIST + 300), 32'h0, 3'd2);
    master.execute();
    for (int i = 0; i < 5; i++) begin
      checks++;
      if (master.queue_resp[i] != OKAY)
        fail($sformatf("transfer %0d after the scan load and both resets, address 0x%08h: expected OKAY, got %s", i + 1,
                       master.queue_addr[i], resp_name(master.queue_resp[i])));
    end
    expect_equal("ID, first read after the scan load and both resets", master.queue_rdata[0], ID_VALUE);
    expect_equal("channel 1 UI_INIT after the scan load and both resets", master.queue_rdata[1], 32'h0004_0000);
    expect_equal("GATE_LENGTH written after the scan load and both resets", master.queue_rdata[3], 32'h5C0F_0003);
    expect_true($sformatf("channel 3 HIST[300] read in capture mode after the scan load is not the stored word (got 0x%08h)",
                          master.queue_rdata[4]), master.queue_rdata[4] !== kept_word(3, 0));

    reg_check(top_addr(ID), ID_VALUE, "ID in capture mode");
    reg_write(top_addr(GATE_LENGTH), 32'hFFFF_FFFF);
    reg_write(top_addr(CTRL), ARM);
    reg_check(top_addr(STATUS), 32'h2, "STATUS armed in capture mode");

    manual_lanes = 4'hF;
    for (int wrong = 1; wrong < 4; wrong++)
      pulse_tdc(10.0 * wrong, 1);
    for (int k = 0; k < 4; k++)
      reg_check(channel_addr(k, CH_STATUS), 32'h0, $sformatf("channel %0d STATUS after TDC pulses at other phases", k));
    // The saturation flags follow the unknown read data, so only the started flag is judged.
    pulse_tdc(0.0, 5);
    for (int k = 0; k < 4; k++) begin
      reg_read(channel_addr(k, CH_STATUS), data);
      expect_true($sformatf("channel %0d PLL started after TDC pulses at its own phase", k), data[0]);
      reg_check(channel_addr(k, EDGE_COUNT), 32'd4, $sformatf("channel %0d EDGE_COUNT in capture mode", k));
    end
    manual_lanes = 4'h0;

    // The SRAMs are held off in capture, so a host read must not return the word stored at its
    // address. What it returns is unknown.
    reg_write(top_addr(CTRL), ABORT);
    wait_idle(50);
    for (int k = 0; k < 4; k++)
      for (int m = 0; m < 3; m++) begin
        reg_read(channel_addr(k, kept_addr[m]), data);
        expect_true($sformatf("channel %0d %s read in capture mode is not the stored word 0x%08h (got 0x%08h)", k, names[m],
                              kept_word(k, m), data), data !== kept_word(k, m));
      end

    // March C- in capture mode reads the same held word from every SRAM at every address. It
    // expects zeros in up(r0,w1) and ones in up(r1,w0), which begins after 1,536 operations, so
    // every fail flag must be set by cycle 1,700.
    reg_write(top_addr(BIST_CTRL), 32'h1);
    repeat (1700) @(posedge shift_clock);
    reg_check(top_addr(BIST_STATUS), 32'h0FFF_0005, "BIST_STATUS in capture mode after up(r1,w0) began");

    hresetn = 1'b0;
    rst_meas_n = 1'b0;
    #50.0;
    test_mode = 1'b0;
    shift_bus = 1'b0;
    output_change_ns = -1.0;
    repeat (8) @(posedge clk_test);
    @(negedge clk_test);
    expect_true("scan_phase low after test mode", scan_phase === 1'b0);
    clk_test_on = 1'b0;

    // The counted edges of capture mode would have gone to HIST[256] and to pattern entries 1,
    // 2, 5 and 10, but the SRAMs are held in test modes.
    reset_all();
    reg_check(top_addr(ID), ID_VALUE, "ID after test mode and reset");
    for (int k = 0; k < 4; k++) begin
      reg_check(channel_addr(k, HIST + 256), 32'h0, $sformatf("channel %0d HIST[256] after capture mode", k));
      for (int i = 0; i < 4; i++) begin
        reg_check(channel_addr(k, PAT_COUNT + indices[i]), 32'h0,
                  $sformatf("channel %0d PAT_COUNT[%0d] after capture mode", k, indices[i]));
        reg_check(channel_addr(k, PAT_SUM + indices[i]), 32'h0,
                  $sformatf("channel %0d PAT_SUM[%0d] after capture mode", k, indices[i]));
      end
      for (int m = 0; m < 3; m++)
        reg_check(channel_addr(k, kept_addr[m]), kept_word(k, m), $sformatf("channel %0d %s kept through test mode", k, names[m]));
    end
    reg_write(top_addr(GATE_LENGTH), 32'h0000_4321);
    reg_check(top_addr(GATE_LENGTH), 32'h0000_4321, "GATE_LENGTH after test mode and reset");
    clear_tables();
    reg_write(channel_addr(2, HIST + 7), 32'h0000_0777);
    reg_check(channel_addr(2, HIST + 7), 32'h0000_0777, "channel 2 HIST[7] after test mode and reset");
    reg_read(top_addr(STATUS), data);
    expect_equal("STATUS after test mode and reset", data, 32'h0);
  endtask

  // WATCHDOG
  initial begin
    #5_000_000.0;
    $display("%t ERROR watchdog: the run did not finish in 5 ms of simulated time", $realtime);
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // RUN SELECTION
  initial begin
    string test_name;
    $timeformat(-9, 1, " ns", 12);
    test_name = "";
    if (!$value$plusargs("test=%s", test_name))
      fail("no +test= plusarg");
    $display("run %s, clk_meas period %0.3f ns", test_name, period_ns);

    case (test_name)
      "workload", "forward", "tracking", "gate", "saturation": run_case(test_name);
      "reset_meas": begin
        test_reset_meas();
        test_reset_meas_host();
        test_reset_meas_answer();
      end
      "reset_fab": begin
        test_reset_fab();
        test_reset_fab_test();
      end
      "conflicts": test_conflicts();
      "bist": test_bist();
      "scan_shift": test_scan_shift();
      "regs": test_regs();
      "window": test_window();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    master.cycles(4);
    finish_bench();
  end

endmodule
