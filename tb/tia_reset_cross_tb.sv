// Reset-crossing runs of the host bridge, with a model of the clk_meas capture window.
module tia_reset_cross_tb;

  import tia_pkg::*;

  // RESPONSES OF THE MASTER
  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int ABORTED = 2;

  // TOP REGISTER WORDS
  localparam int GATE_START_LO = 'h007;
  localparam int GATE_LENGTH = 'h009;

  // CHANNEL WORDS
  localparam int CONFIG = 'h500;
  localparam int UI_INIT = 'h503;

  localparam logic [31:0] UI_INIT_RESET = 32'h0004_0000;
  localparam real HCLK_PERIOD_NS = 20.0;

  // CLOCKS
  real  period_ns = 8.503;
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
  // Both resets start high, so that their first fall is an edge for every flop.
  logic                  rst_meas_n = 1'b1;
  logic                  hresetn = 1'b1;
  logic                  test_mode = 1'b0;
  logic                  scan_en = 1'b0;
  logic [SCAN_PORTS-1:0] scan_out;
  logic                  scan_phase;
  logic                  irq;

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
    .clk_test   (clk_test),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    ('0),
    .scan_out   (scan_out),
    .scan_phase (scan_phase)
  );

  // The master runs on the clock of the top's hclk-side flops, which is clk_shift0 in the test
  // modes. A fall of rst_meas_n while clk_shift0 is high is then a falling edge for the master too.
  logic bus_clock;

  assign bus_clock = dut.fab_clock;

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

  // CHECKS
  // A bench error means that a run could not decide, so its verdict is UNDECIDED.
  int bench_errors = 0;
  int violations = 0;

  task automatic bench_error(input string text);
    bench_errors++;
    $display("%t BENCH ERROR %s", $realtime, text);
  endtask

  task automatic violation(input string text);
    violations++;
    $display("%t VIOLATION %s", $realtime, text);
  endtask

  function automatic string resp_name(input int resp);
    case (resp)
      OKAY: return "OKAY";
      ERROR: return "ERROR";
      default: return "no response";
    endcase
  endfunction

  function automatic logic [31:0] top_addr(input int word);
    return 32'(word) << 2;
  endfunction

  function automatic logic [31:0] channel_addr(input int channel, input int word);
    return (32'(4 + channel) << 14) | (32'(word) << 2);
  endfunction

  task automatic write_okay(input logic [31:0] addr, input logic [31:0] data, input string what);
    int resp;
    master.write(addr, data, resp);
    if (resp != OKAY)
      bench_error($sformatf("%s: write of 0x%08h to 0x%08h ended %s", what, data, addr, resp_name(resp)));
  endtask

  task automatic read_okay(input logic [31:0] addr, output logic [31:0] data, input string what);
    int resp;
    master.read(addr, data, resp);
    if (resp != OKAY)
      bench_error($sformatf("%s: read of 0x%08h ended %s", what, addr, resp_name(resp)));
  endtask

  task automatic check_word(input logic [31:0] addr, input logic [31:0] want, input string what);
    logic [31:0] data;
    read_okay(addr, data, what);
    if (data !== want)
      bench_error($sformatf("%s: 0x%08h reads 0x%08h, expected 0x%08h", what, addr, data, want));
  endtask

  // CAPTURE MODEL
  // The clk_meas side takes the request fields without a synchronizer, at the edge after which
  // it raises host_request. Zero-delay simulation gives such a flop the value before the edge.
  // A real flop whose input changes within WINDOW_NS of its edge may take the value before or
  // after the change, so at every such edge the model sets each changed bit to one of the two
  // by a seeded draw (+capture_model=random), or to the earlier (old) or later (new) value for
  // all of them. Changes in the edge's own time step come from the same clock, as in the test
  // modes, and are ordinary paths.
  localparam real WINDOW_NS = 0.1;
  localparam int  REQUEST_BITS = 1 + HOST_ADDR_BITS + 32;

  string  capture_model = "random";
  integer seed = 1;
  integer first_seed = 1;
  int     loading_edges = 0;
  int     model_edges = 0;                              // loading edges with a change in the window
  int     model_bits = 0;                               // bits that the model set apart from zero delay

  logic [REQUEST_BITS-1:0] request;
  logic [REQUEST_BITS-1:0] request_early = '0;
  logic [REQUEST_BITS-1:0] captured;
  logic [REQUEST_BITS-1:0] modelled;
  logic                    model_write = 1'b0;
  logic [15:0]             model_address = '0;
  logic [31:0]             model_data = '0;
  logic                    model_acted = 1'b0;          // since the bench last cleared it

  assign request = {dut.u_bridge_meas.request_write, dut.u_bridge_meas.request_address, dut.u_bridge_meas.request_wdata};
  assign captured = {dut.u_bridge_meas.host_write, dut.u_bridge_meas.host_address, dut.u_bridge_meas.host_wdata};

  always @(request)
    request_early <= #(WINDOW_NS) request;

  always @(posedge dut.u_bridge_meas.clk) begin
    logic [REQUEST_BITS-1:0] early;
    logic [REQUEST_BITS-1:0] at_edge;
    logic [REQUEST_BITS-1:0] settled;
    logic [REQUEST_BITS-1:0] late;
    logic [REQUEST_BITS-1:0] changed_early;
    logic [REQUEST_BITS-1:0] changed_late;
    logic [REQUEST_BITS-1:0] old_value;
    logic [REQUEST_BITS-1:0] new_value;
    logic [REQUEST_BITS-1:0] changed;
    logic [REQUEST_BITS-1:0] keep_old;
    logic                    keep_write;
    logic [15:0]             keep_address;
    logic [31:0]             keep_data;

    early = request_early;
    at_edge = request;
    #0.001;
    settled = request;
    if (dut.u_bridge_meas.host_request === 1'b1) begin
      loading_edges++;
      if (captured !== at_edge)
        bench_error($sformatf("capture model: host_request rose, but host_* hold 0x%h, not the request fields 0x%h of the edge",
                              captured, at_edge));
      #(WINDOW_NS - 0.001);
      late = request;
      changed_early = early ^ at_edge;
      changed_late = settled ^ late;
      old_value = (changed_early & early) | (~changed_early & at_edge);
      new_value = (changed_late & late) | (~changed_late & at_edge);
      changed = changed_early | changed_late;
      if (changed != '0) begin
        if (capture_model == "old") begin
          keep_old = '1;
        end else if (capture_model == "new") begin
          keep_old = '0;
        end else begin
          keep_write = 1'($random(seed));
          keep_address = 16'($random(seed));
          keep_data = 32'($random(seed));
          keep_old = {keep_write, keep_address, keep_data};
        end
        modelled = (changed & keep_old & old_value) | (changed & ~keep_old & new_value) | (~changed & at_edge);
        model_edges++;
        model_bits += $countones(modelled ^ at_edge);
        {model_write, model_address, model_data} = modelled;
        model_acted = 1'b1;
        force dut.u_bridge_meas.host_write = model_write;
        force dut.u_bridge_meas.host_address = model_address;
        force dut.u_bridge_meas.host_wdata = model_data;
        #0.001;
        release dut.u_bridge_meas.host_write;
        release dut.u_bridge_meas.host_address;
        release dut.u_bridge_meas.host_wdata;
        $display("%t capture model: request fields changed within %0.2f ns of the edge in bits 0x%h; took write %b, address 0x%04h, data 0x%08h (zero delay: write %b, address 0x%04h, data 0x%08h)",
                 $realtime, WINDOW_NS, changed, model_write, model_address, model_data, at_edge[REQUEST_BITS-1],
                 at_edge[REQUEST_BITS-2 -: 16], at_edge[31:0]);
      end
    end
  end

  // RESETS AND MODES
  task automatic reset_functional();
    rst_meas_n = 1'b0;
    hresetn = 1'b0;
    repeat (4) @(posedge hclk);

    @(posedge hclk);
    #1.0 hresetn = 1'b1;

    @(posedge clk_meas);
    #(period_ns / 3.0) rst_meas_n = 1'b1;

    #200.0;
  endtask

  // Capture mode as the design's bench enters it. The second rst_meas_n pulse gives the divider
  // an asserting edge of its reset, which it has not seen while test_mode was low.
  task automatic enter_capture_mode();
    clk_test_on = 1'b1;
    rst_meas_n = 1'b0;
    hresetn = 1'b0;
    repeat (4) @(posedge clk_test);
    test_mode = 1'b1;
    scan_en = 1'b0;
    @(negedge clk_test);
    rst_meas_n = 1'b1;

    repeat (2) @(negedge clk_test);
    rst_meas_n = 1'b0;
    repeat (2) @(negedge clk_test);
    hresetn = 1'b1;
    @(negedge clk_test);
    rst_meas_n = 1'b1;
    repeat (12) @(posedge bus_clock);
  endtask

  // RUN: E3
  // Writes to registers that rst_meas_n clears. After the pulse a write that ended with ERROR
  // must read the reset value: if it had landed before the reset, the reset cleared it.
  localparam int E3_TARGETS = 4;

  int e3_trials [2];
  int e3_errors [2];                                    // writes answered ERROR
  int e3_carried [2];                                   // of those, carried out

  function automatic logic [31:0] e3_addr(input int target);
    case (target)
      0: return top_addr(GATE_LENGTH);
      1: return channel_addr(1, UI_INIT);
      2: return top_addr(GATE_START_LO);
      default: return channel_addr(3, CONFIG);
    endcase
  endfunction

  function automatic string e3_name(input int target);
    case (target)
      0: return "GATE_LENGTH";
      1: return "channel 1 UI_INIT";
      2: return "GATE_START_LO";
      default: return "channel 3 CONFIG";
    endcase
  endfunction

  function automatic logic [31:0] e3_reset_value(input int target);
    return target == 1 ? UI_INIT_RESET : 32'h0;
  endfunction

  function automatic logic [31:0] e3_value(input int target, input int trial);
    case (target)
      0: return 32'hE300_0000 | 32'(trial);
      1: return 32'h00E3_0000 | 32'(trial & 'hFFFF);
      2: return 32'h3E00_0000 | 32'(trial);
      default: return 32'(1 + trial % 15);
    endcase
  endfunction

  // The read-back waits out the domain's wake-up, which ERROR answers.
  task automatic e3_judge(input int mode, input int target, input logic [31:0] value, input int resp, input string what);
    logic [31:0] data;
    logic [31:0] reset_value;
    int          read_resp = ERROR;
    int          polls = 0;

    reset_value = e3_reset_value(target);
    e3_trials[mode]++;
    if (resp != OKAY && resp != ERROR) begin
      bench_error($sformatf("%s: the write got %s", what, resp_name(resp)));
      return;
    end
    while (read_resp != OKAY && polls < 20) begin
      master.read(e3_addr(target), data, read_resp);
      polls++;
    end
    if (read_resp != OKAY) begin
      bench_error($sformatf("%s: read-back still ERROR after %0d reads", what, polls));
      return;
    end
    if (resp == ERROR)
      e3_errors[mode]++;
    if (resp == ERROR && data === value) begin
      e3_carried[mode]++;
      violation($sformatf("E3 %s: write of 0x%08h to %s answered ERROR but carried out, reads 0x%08h after the pulse",
                          what, value, e3_name(target), data));
    end else if (data !== reset_value && !(resp == OKAY && data === value)) begin
      violation($sformatf("E3 %s: %s reads 0x%08h after a write of 0x%08h answered %s", what, e3_name(target), data, value,
                          resp_name(resp)));
    end
  endtask

  // Functional mode. rst_meas_n falls offset_ns after the hclk edge that takes the address phase
  // and stays low for width_ns.
  task automatic e3_functional_trial(input int trial, input int target, input real offset_ns, input real width_ns);
    logic [31:0] value;
    int          resp;
    value = e3_value(target, trial);

    // The write is put on the bus at the falling edge after the second rising edge, so the
    // third rising edge takes its address phase.
    @(posedge hclk);
    #1.0;
    fork
      begin
        repeat (2) @(posedge hclk);
        #1.0;
        master.write(e3_addr(target), value, resp);
      end
      begin
        @(posedge hclk);
        #(2.0 * HCLK_PERIOD_NS + offset_ns) rst_meas_n = 1'b0;
        #(width_ns) rst_meas_n = 1'b1;
      end
    join
    #300.0;
    e3_judge(0, target, value, resp, $sformatf("functional trial %0d, rst_meas_n low %0.1f ns from %0.2f ns after the address edge",
                                               trial, width_ns, offset_ns));
  endtask

  // Capture mode. With at_release low the address phase is taken at the last clk_shift0 edge
  // before rst_meas_n falls, phase_ns after it. With at_release high rst_meas_n falls phase_ns
  // after an edge while clk_shift0 is high, the master puts the write on the bus at the falling
  // clock, and the first edge after release takes it.
  task automatic e3_capture_trial(input int trial, input int target, input logic at_release, input real phase_ns,
                                  input int low_edges);
    logic [31:0] value;
    int          resp;
    string       where;
    value = e3_value(target, trial);
    where = "at the edge before the pulse";
    if (at_release)
      where = "at the first edge after release";

    @(posedge bus_clock);
    if (at_release) begin
      #(phase_ns - 1.0);
      fork
        master.write(e3_addr(target), value, resp);
        begin
          #1.0 rst_meas_n = 1'b0;
          repeat (low_edges) @(posedge clk_test);
          @(negedge clk_test) rst_meas_n = 1'b1;
        end
      join
    end else begin
      #1.0;
      fork
        master.write(e3_addr(target), value, resp);
        begin
          @(negedge bus_clock);
          @(posedge bus_clock);
          #(phase_ns) rst_meas_n = 1'b0;
          repeat (low_edges) @(posedge clk_test);
          @(negedge clk_test) rst_meas_n = 1'b1;
        end
      join
    end
    repeat (12) @(posedge bus_clock);
    e3_judge(1, target, value, resp,
             $sformatf("capture trial %0d, address %s, rst_meas_n falls %0.1f ns after a clk_shift0 edge for %0d clk_test edges",
                       trial, where, phase_ns, low_edges));
  endtask

  task automatic run_e3();
    real widths [4];
    int  lows [2];
    int  trial = 0;

    widths[0] = 1.0;
    widths[1] = 4.0;
    widths[2] = period_ns;
    widths[3] = 15.0;
    lows[0] = 2;
    lows[1] = 6;
    for (int mode = 0; mode < 2; mode++) begin
      e3_trials[mode] = 0;
      e3_errors[mode] = 0;
      e3_carried[mode] = 0;
    end

    $display("CHECK E3: rst_meas_n pulses around a register write, in functional mode every 2.5 ns from 28.75 ns before to 21.25 ns after the address edge and in capture mode every 5 ns of a clk_shift0 period; a write answered ERROR has had no effect");

    // FUNCTIONAL MODE
    reset_functional();
    for (int target = 0; target < E3_TARGETS; target++)
      write_okay(e3_addr(target), e3_value(target, 0), "set-up write");
    for (int target = 0; target < E3_TARGETS; target++)
      check_word(e3_addr(target), e3_value(target, 0), "set-up read");
    // Falls are 1.25 ns off the 2.5 ns grid, so that none meets an hclk edge.
    for (int w = 0; w < 4; w++)
      for (int step = 0; step <= 20; step++) begin
        trial++;
        e3_functional_trial(trial, trial % E3_TARGETS, -28.75 + 2.5 * step, widths[w]);
      end

    // CAPTURE MODE
    enter_capture_mode();
    for (int target = 0; target < E3_TARGETS; target++)
      write_okay(e3_addr(target), e3_value(target, 0), "capture-mode set-up write");
    for (int target = 0; target < E3_TARGETS; target++)
      check_word(e3_addr(target), e3_value(target, 0), "capture-mode set-up read");
    for (int l = 0; l < 2; l++) begin
      for (int slot = 0; slot < 8; slot++) begin
        trial++;
        e3_capture_trial(trial, trial % E3_TARGETS, 1'b0, 2.5 + 5.0 * slot, lows[l]);
      end
      for (int slot = 0; slot < 4; slot++) begin
        trial++;
        e3_capture_trial(trial, trial % E3_TARGETS, 1'b1, 2.5 + 5.0 * slot, lows[l]);
      end
    end

    hresetn = 1'b0;
    rst_meas_n = 1'b0;
    #50.0;
    test_mode = 1'b0;
    clk_test_on = 1'b0;

    $display("e3: functional mode, %0d trials, %0d writes answered ERROR, %0d of them carried out", e3_trials[0], e3_errors[0],
             e3_carried[0]);
    $display("e3: capture mode, %0d trials, %0d writes answered ERROR, %0d of them carried out", e3_trials[1], e3_errors[1],
             e3_carried[1]);
    if (e3_errors[0] == 0 || e3_errors[1] == 0)
      bench_error("a sweep had no write answered ERROR, so the rule was not tried");
    if (bench_errors + master.protocol_errors > 0)
      $display("VERDICT E3 UNDECIDED: %0d bench errors, %0d AHB protocol errors", bench_errors, master.protocol_errors);
    else if (violations > 0)
      $display("VERDICT E3 FAIL: %0d violations, %0d writes answered ERROR were carried out (%0d of %0d in capture mode, %0d of %0d in functional mode)",
               violations, e3_carried[0] + e3_carried[1], e3_carried[1], e3_errors[1], e3_carried[0], e3_errors[0]);
    else
      $display("VERDICT E3 PASS: none of %0d writes answered ERROR was carried out (%0d in capture mode, %0d in functional mode, %0d trials)",
               e3_errors[0] + e3_errors[1], e3_errors[1], e3_errors[0], e3_trials[0] + e3_trials[1]);
  endtask

  // RUN: E2
  // hresetn falls 50 ps after the clk_meas edge at which the bridge takes a write, inside the
  // window of the capture model. Whatever request bits change there are the model's to decide.
  localparam int E2_TRIALS = 8;
  localparam real E2_DELAY_NS = 0.05;

  // Words that keep what a write leaves: the top's RW registers, and a channel's SRAM words,
  // calibration table and idle-only registers. Elsewhere a partial write cannot act. Unmapped and
  // read-only words refuse it, and the written data keeps bits 2:0 clear, so CTRL, IRQ_STATUS and
  // BIST_CTRL take it without effect.
  function automatic logic storage_word(input logic [15:0] word);
    if (word[15:12] == 4'd0)
      return word[11:0] == 12'h004 || (word[11:0] >= 12'h007 && word[11:0] <= 12'h00A);
    if (word[15:14] == 2'b01 && !word[11])
      return word[10:0] < 11'h440 || (word[10:0] >= 11'h500 && word[10:0] <= 11'h503);
    return 1'b0;
  endfunction

  // Words that a partial address of the present trial can hit, and what they held before it.
  // A request field can only fall to its reset value, 0, so these are the word's bit subsets.
  logic [15:0] check_words [64];
  logic [31:0] check_old [64];
  int          check_count;

  task automatic e2_trial(input int trial, input logic [15:0] word, input logic [31:0] wdata, output logic partial);
    logic [15:0] subset;
    logic        found = 1'b0;
    logic        listed;
    logic [31:0] data;
    int          resp;
    int          cycles = 0;
    int          first_violations;
    string       outcome;

    check_count = 0;
    subset = word;
    forever begin
      if (storage_word(subset)) begin
        check_words[check_count] = subset;
        check_count++;
      end
      if (subset == 16'h0)
        break;
      subset = (subset - 16'h1) & word;
    end

    // known words, whose bits are set where the write's data is clear
    for (int i = 0; i < check_count; i++)
      write_okay({14'h0, check_words[i], 2'b00}, ~wdata, $sformatf("E2 trial %0d set-up", trial));
    for (int i = 0; i < check_count; i++) begin
      read_okay({14'h0, check_words[i], 2'b00}, data, $sformatf("E2 trial %0d read before", trial));
      check_old[i] = data;
    end
    $display("e2 trial %0d: write of 0x%08h to word 0x%04h, %0d words checked", trial, wdata, word, check_count);

    model_acted = 1'b0;
    fork
      master.write({14'h0, word, 2'b00}, wdata, resp);
      begin
        while (!found && cycles < 400) begin
          @(posedge dut.u_bridge_meas.clk);
          #(E2_DELAY_NS / 2.0);
          cycles++;
          found = dut.u_bridge_meas.host_request === 1'b1 && dut.u_bridge_meas.host_write === 1'b1
               && dut.u_bridge_meas.host_address === word;
        end
        if (found) begin
          #(E2_DELAY_NS / 2.0) hresetn = 1'b0;
          repeat (2) @(posedge hclk);
          #1.0 hresetn = 1'b1;
        end
      end
    join
    if (!found) begin
      bench_error($sformatf("E2 trial %0d: no clk_meas edge took the write to 0x%04h", trial, word));
      return;
    end
    if (resp != ABORTED)
      bench_error($sformatf("E2 trial %0d: the write ended %s, expected it cut by hresetn", trial, resp_name(resp)));
    if (model_acted && model_write) begin
      listed = 1'b0;
      for (int i = 0; i < check_count; i++)
        listed |= check_words[i] == model_address;
      if (!listed && storage_word(model_address))
        bench_error($sformatf("E2 trial %0d: the model took address 0x%04h, which is not a bit subset of 0x%04h", trial,
                              model_address, word));
    end
    #400.0;

    // whole or no effect
    first_violations = violations;
    outcome = "no effect";
    for (int i = 0; i < check_count; i++) begin
      read_okay({14'h0, check_words[i], 2'b00}, data, $sformatf("E2 trial %0d read after", trial));
      if (check_words[i] == word) begin
        if (data === wdata)
          outcome = "whole";
        else if (data !== check_old[i])
          violation($sformatf("E2 trial %0d: interrupted write of 0x%08h to word 0x%04h left 0x%08h, neither the old 0x%08h nor the new word",
                              trial, wdata, word, data, check_old[i]));
      end else if (data !== check_old[i]) begin
        violation($sformatf("E2 trial %0d: interrupted write of 0x%08h to word 0x%04h landed at word 0x%04h, which reads 0x%08h, was 0x%08h",
                            trial, wdata, word, check_words[i], data, check_old[i]));
      end
    end
    partial = violations > first_violations;
    if (partial)
      outcome = "partial write";
    if (model_acted)
      outcome = {outcome, ", capture modelled"};
    else
      outcome = {outcome, ", no request bit changed in the window"};
    $display("e2 trial %0d: %s", trial, outcome);
  endtask

  // Channel 1 UI_INIT, GATE_LENGTH and channel 2 UI_INIT in turn
  function automatic logic [15:0] e2_word(input int trial);
    case (trial % 3)
      0: return 16'h5503;
      1: return 16'h0009;
      default: return 16'h6503;
    endcase
  endfunction

  function automatic logic [31:0] e2_data(input int trial);
    case (trial % 3)
      0: return 32'h00C3_5AF0;
      1: return 32'hA5C3_96F0;
      default: return 32'h003C_A5F8;
    endcase
  endfunction

  task automatic run_e2();
    logic partial;
    int   partial_trials = 0;

    $display("CHECK E2: hresetn %0.0f ps after the clk_meas edge that takes a write, %0d writes; an interrupted write completes whole or has no effect",
             1000.0 * E2_DELAY_NS, E2_TRIALS);

    reset_functional();
    for (int trial = 0; trial < E2_TRIALS; trial++) begin
      e2_trial(trial, e2_word(trial), e2_data(trial), partial);
      if (partial)
        partial_trials++;
    end

    $display("e2: %0d of %0d interrupted writes took effect in part, %0d violations", partial_trials, E2_TRIALS, violations);
    if (bench_errors + master.protocol_errors > 0)
      $display("VERDICT E2 UNDECIDED: %0d bench errors, %0d AHB protocol errors", bench_errors, master.protocol_errors);
    else if (violations > 0)
      $display("VERDICT E2 FAIL: %0d of %0d interrupted writes took effect in part (%0d violations; capture model %s, seed %0d, acted at %0d of %0d loading edges)",
               partial_trials, E2_TRIALS, violations, capture_model, first_seed, model_edges, loading_edges);
    else
      $display("VERDICT E2 PASS: %0d interrupted writes completed whole or had no effect (capture model %s, seed %0d, acted at %0d of %0d loading edges)",
               E2_TRIALS, capture_model, first_seed, model_edges, loading_edges);
  endtask

  // RUN: TABLE
  // rst_meas_n falls offset_ns after the edge at which the bridge issues a channel table write
  // (host_request rises), for HIST, PAT_SUM and PAT_COUNT words of channel 1, and each word is
  // read back after release. Only OKAY with the new word and ERROR with the old one pass. The
  // sweep crosses the edge at which the answer becomes final, so a commit one edge early shows
  // as ERROR with the new word and one edge late as OKAY with the old.
  localparam int  TABLE_TABLES = 3;
  localparam int  TABLE_STEPS = 80;
  localparam real TABLE_STEP_NS = 1.0;

  int  table_trials = 0;
  int  table_errors = 0;                                 // writes answered ERROR
  int  table_count [TABLE_TABLES];                        // of those, with the word changed
  real table_first_ns = -1.0;
  real table_last_ns = -1.0;

  function automatic string table_name(input int table_index);
    case (table_index)
      0: return "HIST";
      1: return "PAT_SUM";
      default: return "PAT_COUNT";
    endcase
  endfunction

  function automatic logic [15:0] table_word(input int table_index);
    case (table_index)
      0: return 16'h5123;
      1: return 16'h5245;
      default: return 16'h5367;
    endcase
  endfunction

  task automatic table_trial(input int trial, input int table_index, input real offset_ns);
    logic [15:0] word;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    logic        found = 1'b0;
    int          resp;
    int          read_resp = ERROR;
    int          polls = 0;
    int          cycles = 0;
    string       what;

    word = table_word(table_index);
    old_value = table_index == 2 ? 32'h0000_A5A5 ^ 32'(trial) : 32'hA5A5_0000 ^ 32'(trial);
    new_value = table_index == 2 ? 32'h0000_5A5A ^ 32'(trial) : 32'h5A5A_0000 ^ 32'(trial);
    what = $sformatf("table trial %0d, %s write, rst_meas_n falls %0.2f ns after the issue edge", trial, table_name(table_index),
                     offset_ns);
    write_okay({14'h0, word, 2'b00}, old_value, {what, ", set-up"});
    check_word({14'h0, word, 2'b00}, old_value, {what, ", set-up"});

    fork
      master.write({14'h0, word, 2'b00}, new_value, resp);
      begin
        while (!found && cycles < 400) begin
          @(posedge dut.u_bridge_meas.clk);
          #0.01;
          cycles++;
          found = dut.u_bridge_meas.host_request === 1'b1 && dut.u_bridge_meas.host_write === 1'b1
               && dut.u_bridge_meas.host_address === word;
        end
        if (found) begin
          #(offset_ns - 0.01) rst_meas_n = 1'b0;
          #15.0 rst_meas_n = 1'b1;
        end
      end
    join
    if (!found) begin
      bench_error($sformatf("%s: no clk_meas edge issued the write", what));
      return;
    end
    #300.0;

    while (read_resp != OKAY && polls < 20) begin
      master.read({14'h0, word, 2'b00}, data, read_resp);
      polls++;
    end
    if (read_resp != OKAY) begin
      bench_error($sformatf("%s: read-back still ERROR after %0d reads", what, polls));
      return;
    end

    table_trials++;
    if (resp == ERROR)
      table_errors++;
    if (resp == ERROR && data === new_value) begin
      table_count[table_index]++;
      if (table_first_ns < 0.0 || offset_ns < table_first_ns)
        table_first_ns = offset_ns;
      if (offset_ns > table_last_ns)
        table_last_ns = offset_ns;
      violation($sformatf("%s: answered ERROR, but the word changed to 0x%08h", what, data));
    end else if (resp == OKAY && data !== new_value) begin
      violation($sformatf("%s: answered OKAY, but the word reads 0x%08h, not 0x%08h", what, data, new_value));
    end else if (resp == ERROR && data !== old_value) begin
      violation($sformatf("%s: answered ERROR, and the word reads 0x%08h, neither 0x%08h nor 0x%08h", what, data, old_value,
                          new_value));
    end else if (resp != OKAY && resp != ERROR) begin
      bench_error($sformatf("%s: the write got %s", what, resp_name(resp)));
    end
  endtask

  task automatic run_table();
    int trial = 0;
    int total;

    $display("CHECK TABLE: rst_meas_n falls every %0.1f ns from %0.1f to %0.1f ns after the clk_meas edge that issues a channel table write; a write answered ERROR must have had no effect",
             TABLE_STEP_NS, TABLE_STEP_NS / 2.0, TABLE_STEP_NS * (TABLE_STEPS - 0.5));
    for (int t = 0; t < TABLE_TABLES; t++)
      table_count[t] = 0;
    reset_functional();
    for (int t = 0; t < TABLE_TABLES; t++)
      for (int step = 0; step < TABLE_STEPS; step++) begin
        trial++;
        table_trial(trial, t, TABLE_STEP_NS * (step + 0.5));
      end

    total = table_count[0] + table_count[1] + table_count[2];
    $display("table: %0d trials, %0d writes answered ERROR, %0d of them changed their word (HIST %0d, PAT_SUM %0d, PAT_COUNT %0d)",
             table_trials, table_errors, total, table_count[0], table_count[1], table_count[2]);
    if (table_errors == 0 || table_errors == table_trials)
      bench_error("the sweep did not give both OKAY and ERROR, so it did not cross the answer");
    if (bench_errors + master.protocol_errors > 0)
      $display("VERDICT TABLE UNDECIDED: %0d bench errors, %0d AHB protocol errors", bench_errors, master.protocol_errors);
    else if (violations > 0 && total > 0)
      $display("VERDICT TABLE FAIL: %0d violations, %0d of %0d writes answered ERROR changed their word (HIST %0d, PAT_SUM %0d, PAT_COUNT %0d), for falls %0.1f to %0.1f ns after the issue edge",
               violations, total, table_errors, table_count[0], table_count[1], table_count[2], table_first_ns, table_last_ns);
    else if (violations > 0)
      $display("VERDICT TABLE FAIL: %0d violations, none of %0d writes answered ERROR changed its word", violations, table_errors);
    else
      $display("VERDICT TABLE PASS: none of %0d writes answered ERROR changed its word (%0d trials)", table_errors, table_trials);
  endtask

  // WATCHDOG
  string run_name = "";

  initial begin
    #2_000_000.0;
    $display("%t BENCH ERROR watchdog: the run did not finish in 2 ms of simulated time", $realtime);
    $display("VERDICT %s UNDECIDED: watchdog", run_name);
    $finish;
  end

  // RUN SELECTION
  initial begin
    $timeformat(-9, 3, " ns", 14);
    void'($value$plusargs("run=%s", run_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("capture_model=%s", capture_model));
    first_seed = seed;
    $display("run %s, clk_meas period %0.3f ns, capture model %s, seed %0d", run_name, period_ns, capture_model, first_seed);

    #1.0;
    if (capture_model != "random" && capture_model != "old" && capture_model != "new")
      $display("VERDICT %s UNDECIDED: unknown capture model %s, expected random, old or new", run_name, capture_model);
    else if (run_name == "E3")
      run_e3();
    else if (run_name == "E2")
      run_e2();
    else if (run_name == "TABLE")
      run_table();
    else
      $display("VERDICT %s UNDECIDED: unknown run, expected +run=E2, +run=E3 or +run=TABLE", run_name);

    $display("bench errors %0d, AHB protocol errors %0d, violations %0d, capture model acted at %0d of %0d loading edges and set %0d bits",
             bench_errors, master.protocol_errors, violations, model_edges, loading_edges, model_bits);
    $finish;
  end

endmodule
