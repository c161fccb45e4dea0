--- a/tb/tia_tb.sv
+++ b/tb/tia_tb.sv
@@ -1385,6 +1385,505 @@
     reg_check(channel_addr(0, CONFIG), 32'h3, "channel 0 CONFIG");
   endtask
 
+  // RUN: RESET_FAB_TEST
+  localparam int TOP_READ = 0;
+  localparam int TOP_WRITE = 1;
+  localparam int CHANNEL_READ = 2;
+  localparam int CHANNEL_WRITE = 3;
+  localparam int SRAM_READ = 4;
+  localparam int SRAM_WRITE = 5;
+  localparam int KINDS = 6;
+  localparam int REGISTER_WORDS = 6;                    // GATE_LENGTH, GATE_START_LO, UI_INIT of channels 0 to 3
+  localparam int KNOWN_WORDS = 10;                      // and an SRAM word in each channel
+  localparam int COUNT_WORD = 8;                        // the SRAM word in a 16-bit memory
+  localparam int GAPS = 7;                              // idle cycles before the first transfer after release
+  localparam real SHIFT_PERIOD_NS = 40.0;
+
+  logic [31:0]     known_addr [KNOWN_WORDS];
+  logic [31:0]     known_value [KNOWN_WORDS];
+  logic [31:0]     known_new [KNOWN_WORDS];             // word of a cut write
+  logic            known_open [KNOWN_WORDS];            // a cut write may or may not have taken effect
+  int              known_serial = 0;
+  logic [31:0]     last_read_data = 32'h0;              // left in the bridge by the last read
+  logic            last_read_valid = 1'b0;
+  int              kind_pulses [KINDS];
+  int              kind_cut [KINDS];
+  int              kind_idle [KINDS];                   // pulses on an idle bus before a transfer of the kind
+  int              kind_errors [KINDS];
+  int              kind_stale [KINDS];
+  int              kind_lost [KINDS];                   // writes that ended OKAY without effect
+  logic [GAPS-1:0] kind_cut_gaps [KINDS];               // gaps before a first transfer of the kind, after a pulse at a transfer
+  logic [GAPS-1:0] kind_idle_gaps [KINDS];              // and after a pulse on an idle bus
+
+  function automatic string kind_name(input int kind);
+    case (kind)
+      TOP_READ: return "top register read";
+      TOP_WRITE: return "top register write";
+      CHANNEL_READ: return "channel register read";
+      CHANNEL_WRITE: return "channel register write";
+      SRAM_READ: return "SRAM read";
+      default: return "SRAM write";
+    endcase
+  endfunction
+
+  function automatic logic kind_write(input int kind);
+    return kind == TOP_WRITE || kind == CHANNEL_WRITE || kind == SRAM_WRITE;
+  endfunction
+
+  function automatic int kind_word(input int kind, input int select);
+    case (kind)
+      TOP_READ, TOP_WRITE: return select % 2;
+      CHANNEL_READ, CHANNEL_WRITE: return 2 + select % 4;
+      default: return REGISTER_WORDS + select % 4;
+    endcase
+  endfunction
+
+  function automatic string gap_list(input logic [GAPS-1:0] gaps);
+    string text = "";
+    for (int gap = 0; gap < GAPS; gap++)
+      if (gaps[gap])
+        text = text == "" ? $sformatf("%0d", gap) : $sformatf("%s %0d", text, gap);
+    if (text == "")
+      text = "none";
+    return text;
+  endfunction
+
+  // The top nibble names the register, so that neither the ID word nor a word of another
+  // register can pass for it.
+  function automatic logic [31:0] known_word(input int index, input int serial);
+    if (index < 2)
+      return {4'(index + 1), 28'(serial)};
+    if (index == COUNT_WORD)
+      return {16'h0, 4'(index + 1), 12'(serial)};
+    return {8'h0, 4'(index + 1), 20'(serial)};
+  endfunction
+
+  task automatic judge_response(input int kind, input int resp, input string what);
+    checks++;
+    if (resp == ERROR) begin
+      kind_errors[kind]++;
+      fail($sformatf("%s: ERROR", what));
+    end else if (resp != OKAY) begin
+      fail($sformatf("%s: %s", what, resp_name(resp)));
+    end
+  endtask
+
+  task automatic judge_known_read(input int kind, input int index, input int resp, input logic [31:0] data,
+                                  input logic [31:0] stale_word, input logic stale_valid, input string stale_name,
+                                  input string what);
+    string source;
+    string other;
+    judge_response(kind, resp, what);
+    if (resp != OKAY)
+      return;
+    checks++;
+    if (data === known_value[index] || (known_open[index] && data === known_new[index])) begin
+      known_value[index] = data;
+      known_open[index] = 1'b0;
+      return;
+    end
+    source = "";
+    if (data === ID_VALUE)
+      source = " (the ID word)";
+    else if (stale_valid && data === stale_word)
+      source = $sformatf(" (%s)", stale_name);
+    if (source != "")
+      kind_stale[kind]++;
+    other = "";
+    if (known_open[index])
+      other = $sformatf(" or 0x%08h", known_new[index]);
+    fail($sformatf("%s of 0x%08h: 0x%08h with OKAY%s, expected 0x%08h%s", what, known_addr[index], data, source,
+                   known_value[index], other));
+  endtask
+
+  // A register write that ended OKAY must show in the read behind it. SRAM words keep their
+  // held word, because test mode holds the SRAMs off.
+  task automatic judge_write_readback(input int kind, input int index, input logic [31:0] wdata, input int write_resp,
+                                      input int read_resp, input logic [31:0] data, input string what);
+    logic [31:0] old_word;
+    logic        lost;
+    old_word = known_value[index];
+    judge_response(kind, write_resp, what);
+    if (index >= REGISTER_WORDS || write_resp != OKAY) begin
+      judge_known_read(kind, index, read_resp, data, 32'h0, 1'b0, "", {what, ", read-back"});
+      return;
+    end
+    lost = read_resp == OKAY && data !== wdata && (data === old_word || (known_open[index] && data === known_new[index]));
+    known_open[index] = 1'b0;
+    if (lost) begin
+      checks++;
+      kind_lost[kind]++;
+      known_value[index] = data;
+      fail($sformatf("%s: 0x%08h to 0x%08h ended OKAY without effect, read back 0x%08h", what, wdata,
+                     known_addr[index], data));
+      return;
+    end
+    known_value[index] = wdata;
+    judge_known_read(kind, index, read_resp, data, 32'h0, 1'b0, "", {what, ", read-back"});
+  endtask
+
+  // Cycles from the master's first falling edge to the one that takes the response
+  task automatic measure_transfer(input logic write, input logic [31:0] addr, input logic [31:0] wdata, output int span);
+    int          resp;
+    logic [31:0] data;
+    real         begin_ns;
+    @(posedge shift_clock);
+    #1.0;
+    begin_ns = $realtime;
+    if (write)
+      master.write(addr, wdata, resp);
+    else
+      master.read(addr, data, resp);
+    span = int'($floor(($realtime - begin_ns) / SHIFT_PERIOD_NS));
+    expect_true($sformatf("transfer at 0x%08h in capture mode completes OKAY (got %s)", addr, resp_name(resp)), resp == OKAY);
+  endtask
+
+  // The first transfer after release, of first_kind after gap idle cycles, and a read behind it:
+  // the read-back of a write, or another known word after a read.
+  task automatic transfers_after_release(input int kind, input int first_kind, input int select, input int gap,
+                                         input logic [31:0] stale_word, input logic stale_valid, input string stale_name,
+                                         input string what);
+    int          index;
+    int          other;
+    logic        write;
+    logic [31:0] wdata;
+    string       label;
+
+    index = kind_word(first_kind, select);
+    write = kind_write(first_kind);
+    other = write ? index : (index + 1 + select % 4) % KNOWN_WORDS;
+    wdata = 32'h0;
+    if (write) begin
+      known_serial++;
+      wdata = known_word(index, known_serial);
+    end
+    label = $sformatf("%s: gap %0d, then %s", what, gap, kind_name(first_kind));
+
+    repeat (gap) @(posedge shift_clock);
+    master.queue_count = 0;
+    master.push(write, known_addr[index], wdata, 3'd2);
+    master.push(1'b0, known_addr[other], 32'h0, 3'd2);
+    fork
+      master.execute();
+      begin
+        @(posedge shift_clock);
+        expect_true({label, ": on the bus at the first edge after the gap"}, htrans == 2'b10 && hreadyout);
+      end
+    join
+    last_read_data = master.queue_rdata[1];
+    last_read_valid = master.queue_resp[1] == OKAY;
+
+    if (write) begin
+      judge_write_readback(kind, index, wdata, master.queue_resp[0], master.queue_resp[1], master.queue_rdata[1], label);
+    end else begin
+      judge_known_read(kind, index, master.queue_resp[0], master.queue_rdata[0], stale_word, stale_valid, stale_name, label);
+      judge_known_read(kind, other, master.queue_resp[1], master.queue_rdata[1], stale_word, stale_valid, stale_name,
+                       {label, ", and the read behind it"});
+    end
+  endtask
+
+  // One hresetn pulse during a transfer of the given kind. It falls after edge delay of the
+  // transfer (edge 0 takes its address), holds low_cycles rising edges of clk_shift0 and is
+  // released 1 ns after the last, so that the master's next falling edge puts the first transfer
+  // after it on the bus for the first edge out of reset, or gap edges later. Steps 0 and 2 are
+  // one-cycle pulses, 1 and 3 three-cycle pulses, and steps 2 and 3 move the toggle level.
+  task automatic shift_pulse_trial(input int kind, input int delay, input int step, input int gap, input int slot,
+                                   input int first_kind);
+    real         phase_ns = 2.5 + 5.0 * slot;
+    int          low_cycles = step % 2 == 0 ? 1 : 3;
+    logic        extra_read = step / 2 == 1;
+    int          select = delay + step;
+    int          cut_index;
+    logic        cut_write;
+    logic [31:0] cut_addr;
+    logic [31:0] cut_wdata;
+    logic [31:0] cut_data;
+    logic [31:0] cut_word;
+    logic        cut_valid;                             // cut_word is what the cut read would return
+    logic [31:0] sram_addr;
+    logic        sram_kind;
+    int          first;
+    int          second;
+    logic        second_write;
+    logic [31:0] second_wdata;
+    int          resp;
+    string       what;
+
+    what = $sformatf("%s, %0d-cycle hresetn from %0.1f ns after edge %0d of the transfer", kind_name(kind), low_cycles,
+                     phase_ns, delay);
+    sram_kind = kind == SRAM_READ || kind == SRAM_WRITE;
+    case ((delay + step / 2) % 3)
+      0: sram_addr = channel_addr(select % 4, HIST + 17);
+      1: sram_addr = channel_addr(select % 4, PAT_SUM + 33);
+      default: sram_addr = channel_addr(select % 4, PAT_COUNT + 65);
+    endcase
+    case (kind)
+      TOP_READ, TOP_WRITE: cut_index = select % 2;
+      CHANNEL_READ, CHANNEL_WRITE: cut_index = 2 + select % 4;
+      default: cut_index = -1;
+    endcase
+    cut_write = kind_write(kind);
+    cut_addr = sram_kind ? sram_addr : known_addr[cut_index];
+    cut_wdata = 32'hC0DE_0000 | 32'(select);
+    if (cut_write && !sram_kind) begin
+      known_serial++;
+      cut_wdata = known_word(cut_index, known_serial);
+    end
+
+    // The pulse clears the request toggle, so an extra read sets the level that it clears.
+    if (extra_read) begin
+      master.read(top_addr(ID), cut_data, resp);
+      judge_response(kind, resp, {what, ": ID read before the transfer"});
+      if (resp == OKAY)
+        expect_equal({what, ": ID read before the transfer"}, cut_data, ID_VALUE);
+    end
+
+    // transfer and pulse
+    kind_pulses[kind]++;
+    cut_data = 32'h0;
+    @(posedge shift_clock);
+    #1.0;
+    fork
+      if (cut_write)
+        master.write(cut_addr, cut_wdata, resp);
+      else
+        master.read(cut_addr, cut_data, resp);
+      begin
+        repeat (delay + 1) @(posedge shift_clock);
+        #(phase_ns) hresetn = 1'b0;
+        repeat (low_cycles) @(posedge shift_clock);
+        #1.0 hresetn = 1'b1;
+      end
+    join
+
+    cut_valid = !cut_write && !sram_kind;
+    cut_word = sram_kind ? 32'h0 : known_value[cut_index];
+    if (resp == ABORTED) begin
+      kind_cut[kind]++;
+      if (cut_write && !sram_kind) begin
+        known_new[cut_index] = cut_wdata;
+        known_open[cut_index] = 1'b1;
+      end
+    end else if (cut_write || sram_kind) begin
+      judge_response(kind, resp, {what, ": the transfer, not cut"});
+      if (resp == OKAY && !sram_kind)
+        known_value[cut_index] = cut_wdata;
+    end else begin
+      judge_known_read(kind, cut_index, resp, cut_data, 32'h0, 1'b0, "", {what, ": the read, not cut"});
+    end
+
+    if (gap > 0) begin
+      transfers_after_release(kind, first_kind, select, gap, cut_word, cut_valid, "the data of the cut read", what);
+      kind_cut_gaps[first_kind][gap] = 1'b1;
+      return;
+    end
+
+    // two transfers in the first cycles after release
+    first = sram_kind ? select % REGISTER_WORDS
+                      : cut_write ? cut_index : (cut_index + 1 + (delay + step / 2) % 5) % REGISTER_WORDS;
+    second = (first + 3) % REGISTER_WORDS;
+    second_write = !sram_kind && delay % 2 == 1;
+    master.queue_count = 0;
+    master.push(1'b0, known_addr[first], 32'h0, 3'd2);
+    if (sram_kind) begin
+      master.push(1'b0, sram_addr, 32'h0, 3'd2);
+    end else if (second_write) begin
+      known_serial++;
+      second_wdata = known_word(second, known_serial);
+      master.push(1'b1, known_addr[second], second_wdata, 3'd2);
+    end else begin
+      master.push(1'b0, known_addr[second], 32'h0, 3'd2);
+    end
+    fork
+      master.execute();
+      begin
+        @(posedge shift_clock);
+        expect_true({what, ": first transfer after release on the bus at the first edge"}, htrans == 2'b10 && hreadyout);
+      end
+    join
+    kind_cut_gaps[first < 2 ? TOP_READ : CHANNEL_READ][0] = 1'b1;
+    last_read_data = master.queue_rdata[1];
+    last_read_valid = !second_write && master.queue_resp[1] == OKAY;
+
+    judge_known_read(kind, first, master.queue_resp[0], master.queue_rdata[0], cut_word, cut_valid,
+                     "the data of the cut read", {what, ": first read after release"});
+    if (sram_kind) begin
+      judge_response(kind, master.queue_resp[1], {what, ": SRAM read after release"});
+    end else if (second_write) begin
+      judge_response(kind, master.queue_resp[1], $sformatf("%s: write of 0x%08h after release", what, known_addr[second]));
+      if (master.queue_resp[1] == OKAY)
+        known_value[second] = second_wdata;
+    end else begin
+      judge_known_read(kind, second, master.queue_resp[1], master.queue_rdata[1], cut_word, cut_valid,
+                       "the data of the cut read", {what, ": second read after release"});
+    end
+  endtask
+
+  // One hresetn pulse on an idle bus. Every trial ends with two transfers, so both toggles are at
+  // 0 here, and one read more leaves them at 1. The data of the last read stays in the bridge, so
+  // the transfers after release must not return it.
+  task automatic idle_pulse_trial(input int kind, input int gap, input int slot, input int low_cycles, input logic level,
+                                  input int select);
+    real   phase_ns = 2.5 + 5.0 * slot;
+    int    index;
+    int    resp;
+    string what;
+
+    what = $sformatf("idle bus, toggles at %0d, %0d-cycle hresetn from %0.1f ns after an edge", level, low_cycles, phase_ns);
+    kind_idle[kind]++;
+
+    // a word clear of the transfers after release
+    if (level) begin
+      index = (kind_word(kind, select) + 6) % KNOWN_WORDS;
+      master.read(known_addr[index], last_read_data, resp);
+      last_read_valid = resp == OKAY;
+      judge_known_read(kind, index, resp, last_read_data, 32'h0, 1'b0, "", {what, ": read before hresetn"});
+    end
+
+    @(posedge shift_clock);
+    #(phase_ns) hresetn = 1'b0;
+    repeat (low_cycles) @(posedge shift_clock);
+    #1.0 hresetn = 1'b1;
+
+    transfers_after_release(kind, kind, select, gap, last_read_data, last_read_valid, "the data of the last read before hresetn",
+                            what);
+    kind_idle_gaps[kind][gap] = 1'b1;
+  endtask
+
+  task automatic test_reset_fab_test();
+    int span [KINDS];
+
+    $display("CHECK reset_fab_test: hresetn alone in capture mode during top, channel and SRAM reads and writes and on an idle bus with both toggle levels, falling every 5 ns of a clk_shift0 period, over 1 to 3 edges, first transfer 0 to %0d cycles after release", GAPS - 1);
+    reset_all();
+
+    // The SRAMs are held in test modes, so a read there returns the word of the last read in
+    // functional mode and a write has no effect. Each memory's last read is its known word.
+    for (int k = 0; k < 4; k++) begin
+      int index = REGISTER_WORDS + k;
+      case (k)
+        0: known_addr[index] = channel_addr(k, HIST + 40);
+        1: known_addr[index] = channel_addr(k, PAT_SUM + 41);
+        2: known_addr[index] = channel_addr(k, PAT_COUNT + 42);
+        default: known_addr[index] = channel_addr(k, HIST + 43);
+      endcase
+      known_serial++;
+      known_value[index] = known_word(index, known_serial);
+      known_open[index] = 1'b0;
+      reg_write(known_addr[index], known_value[index]);
+      reg_check(known_addr[index], known_value[index], $sformatf("SRAM word 0x%08h written before test mode", known_addr[index]));
+    end
+
+    // CAPTURE MODE
+    clk_test_on = 1'b1;
+    rst_meas_n = 1'b0;
+    hresetn = 1'b0;
+    repeat (4) @(posedge clk_test);
+    test_mode = 1'b1;
+    scan_en = 1'b0;
+    shift_bus = 1'b1;
+    output_change_ns = -1.0;
+    @(negedge clk_test);
+    rst_meas_n = 1'b1;
+
+    // A second rst_meas_n pulse gives the divider an asserting edge of its reset, as in scan_shift.
+    repeat (2) @(negedge clk_test);
+    rst_meas_n = 1'b0;
+    repeat (2) @(negedge clk_test);
+    hresetn = 1'b1;
+    @(negedge clk_test);
+    rst_meas_n = 1'b1;
+    repeat (12) @(posedge shift_clock);
+
+    // No transfer in shift mode, where the chains move the bridge's flops and hresetn must stay high.
+    reg_check(top_addr(ID), ID_VALUE, "ID in capture mode");
+    known_addr[0] = top_addr(GATE_LENGTH);
+    known_addr[1] = top_addr(GATE_START_LO);
+    for (int k = 0; k < 4; k++)
+      known_addr[2 + k] = channel_addr(k, UI_INIT);
+    for (int i = 0; i < REGISTER_WORDS; i++) begin
+      known_serial++;
+      known_value[i] = known_word(i, known_serial);
+      known_open[i] = 1'b0;
+      reg_write(known_addr[i], known_value[i]);
+      reg_check(known_addr[i], known_value[i], $sformatf("word 0x%08h written in capture mode", known_addr[i]));
+    end
+    for (int i = REGISTER_WORDS; i < KNOWN_WORDS; i++)
+      reg_check(known_addr[i], known_value[i], $sformatf("SRAM word 0x%08h held in capture mode", known_addr[i]));
+
+    measure_transfer(1'b0, known_addr[1], 32'h0, span[TOP_READ]);
+    measure_transfer(1'b1, known_addr[0], known_value[0], span[TOP_WRITE]);
+    measure_transfer(1'b0, known_addr[3], 32'h0, span[CHANNEL_READ]);
+    measure_transfer(1'b1, known_addr[4], known_value[4], span[CHANNEL_WRITE]);
+    measure_transfer(1'b0, channel_addr(1, HIST + 17), 32'h0, span[SRAM_READ]);
+    measure_transfer(1'b1, channel_addr(2, PAT_SUM + 33), 32'h0000_5A5A, span[SRAM_WRITE]);
+
+    for (int kind = 0; kind < KINDS; kind++) begin
+      kind_pulses[kind] = 0;
+      kind_cut[kind] = 0;
+      kind_idle[kind] = 0;
+      kind_errors[kind] = 0;
+      kind_stale[kind] = 0;
+      kind_lost[kind] = 0;
+      kind_cut_gaps[kind] = '0;
+      kind_idle_gaps[kind] = '0;
+    end
+
+    // Falls from the address edge to the cycle after the response. Every delay takes all four
+    // steps with the first transfer at once, then one step at each gap from 1 to 3, while the
+    // bridge is still settling. The idle bus below takes the later gaps.
+    for (int kind = 0; kind < KINDS; kind++)
+      for (int delay = 0; delay <= span[kind]; delay++) begin
+        for (int step = 0; step < 4; step++)
+          shift_pulse_trial(kind, delay, step, 0, (2 * step + delay) % 8, TOP_READ);
+        for (int gap = 1; gap <= 3; gap++)
+          shift_pulse_trial(kind, delay, (delay + gap) % 4, gap, (delay + gap + 3 * kind) % 8, (delay + 2 * gap + kind) % KINDS);
+      end
+
+    // Idle bus. The one-cycle pulse takes every phase at every gap and level, and a two- or
+    // three-cycle pulse every kind.
+    for (int gap = 0; gap < GAPS; gap++)
+      for (int level = 0; level < 2; level++) begin
+        for (int slot = 0; slot < 8; slot++)
+          idle_pulse_trial((slot + gap + level) % KINDS, gap, slot, 1, 1'(level), slot + gap);
+        for (int kind = 0; kind < KINDS; kind++) begin
+          int low_cycles = 2 + (kind + gap + level) % 2;
+          idle_pulse_trial(kind, gap, (kind + 3 * gap + 5 * level + low_cycles) % 8, low_cycles, 1'(level),
+                           kind + gap + low_cycles);
+        end
+      end
+
+    for (int kind = 0; kind < KINDS; kind++) begin
+      $display("reset_fab_test: %s: %0d pulses at one, %0d cut, %0d on an idle bus before one, first after release at gaps %s after a pulse at a transfer and %s on an idle bus, %0d ERROR, %0d stale, %0d writes lost, %0d cycles a transfer",
+               kind_name(kind), kind_pulses[kind], kind_cut[kind], kind_idle[kind], gap_list(kind_cut_gaps[kind]),
+               gap_list(kind_idle_gaps[kind]), kind_errors[kind], kind_stale[kind], kind_lost[kind], span[kind]);
+      expect_true($sformatf("hresetn cut %0d of %0d %s transfers", kind_cut[kind], kind_pulses[kind], kind_name(kind)),
+                  2 * kind_cut[kind] >= kind_pulses[kind]);
+      expect_true($sformatf("%s first after release on an idle bus at gaps %s, expected 0 to %0d", kind_name(kind),
+                            gap_list(kind_idle_gaps[kind]), GAPS - 1), &kind_idle_gaps[kind]);
+    end
+
+    for (int i = 0; i < KNOWN_WORDS; i++)
+      reg_check(known_addr[i], known_value[i], $sformatf("word 0x%08h after the pulses", known_addr[i]));
+
+    // FUNCTIONAL MODE AGAIN
+    hresetn = 1'b0;
+    rst_meas_n = 1'b0;
+    #50.0;
+    test_mode = 1'b0;
+    shift_bus = 1'b0;
+    output_change_ns = -1.0;
+    repeat (8) @(posedge clk_test);
+    @(negedge clk_test);
+    expect_true("scan_phase low after test mode", scan_phase === 1'b0);
+    clk_test_on = 1'b0;
+    reset_all();
+    reg_check(top_addr(ID), ID_VALUE, "ID after test mode and reset");
+    reg_check(top_addr(GATE_LENGTH), 32'h0, "GATE_LENGTH after test mode and reset");
+    reg_write(top_addr(GATE_LENGTH), 32'h0000_2468);
+    reg_check(top_addr(GATE_LENGTH), 32'h0000_2468, "GATE_LENGTH after test mode and reset");
+    reg_check(channel_addr(1, UI_INIT), 32'h0004_0000, "channel 1 UI_INIT after test mode and reset");
+  endtask
+
   // RUN: CONFLICTS
   task automatic test_conflicts();
     logic [31:0] data;
@@ -1805,6 +2304,7 @@
       "workload", "forward", "tracking", "gate", "saturation": run_case(test_name);
       "reset_meas": test_reset_meas();
       "reset_fab": test_reset_fab();
+      "reset_fab_test": test_reset_fab_test();
       "conflicts": test_conflicts();
       "bist": test_bist();
       "scan_shift": test_scan_shift();
--- a/tb/tia_ahb_master.sv
+++ b/tb/tia_ahb_master.sv
@@ -79,7 +79,8 @@
   // PIPELINED TRANSFERS
   // Inputs change and outputs are sampled at the falling edge of hclk, half a cycle away from
   // the slave's rising edge. The address of the next transfer sits on the bus during the data
-  // phase of the one before, as AHB-Lite allows.
+  // phase of the one before, as AHB-Lite allows. A fall of hresetn ends the queue at once, as in
+  // a master with an asynchronous reset, so that a pulse between two falling edges is not missed.
   task automatic run();
     int next_issue = 0;
     int address_slot = -1;
@@ -90,7 +91,7 @@
     logic ready_now;
 
     forever begin
-      @(negedge hclk);
+      @(negedge hclk or negedge hresetn);
 
       if (!hresetn) begin
         drive_idle();
