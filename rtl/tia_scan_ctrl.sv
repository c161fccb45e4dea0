// Shift clocks, clock selection and reset release for the test modes.
module tia_scan_ctrl (
  input  logic       clk_meas,
  input  logic       hclk,
  input  logic       clk_test,
  input  logic       test_mode,
  input  logic       rst_meas_n,
  output logic       meas_clock,            // top's own clk_meas flops
  output logic       fab_clock,             // top's own clk_fab flops
  output logic [3:0] channel_clock,
  output logic       meas_reset_n,
  output logic       scan_phase
);

  logic divider_reset_n;
  logic test_active;
  logic phase0;
  logic phase1;
  logic phase_marker;
  logic clk_shift0;
  logic clk_shift1;
  logic clk_shift2;
  logic clk_shift3;

  // TEST MODE ENTRY
  // The divider also waits for rst_meas_n, so that its phase is known after a
  // reset applied in test mode.
  assign divider_reset_n = test_mode && rst_meas_n;

  tia_sync u_test_sync (
    .clk  (clk_test),
    .rst_n(divider_reset_n),
    .d    (test_mode),
    .q    (test_active)
  );

  // SHIFT CLOCK DIVIDER
  // The counter is held at zero until test_active rises, so that clk_shift0
  // rises at the first clk_test edge that sees test_active high.
  always_ff @(posedge clk_test or negedge divider_reset_n) begin
    if (!divider_reset_n) begin
      phase0 <= 1'b0;
      phase1 <= 1'b0;
    end else if (!test_active) begin
      phase0 <= 1'b0;
      phase1 <= 1'b0;
    end else begin
      phase0 <= ~phase1;
      phase1 <= phase0;
    end
  end

  tia_clock_buffer u_shift0_buffer (
    .clk_in (phase0),
    .clk_out(clk_shift0)
  );

  tia_clock_buffer u_shift1_buffer (
    .clk_in (phase1),
    .clk_out(clk_shift1)
  );

  tia_clock_inverter u_shift2_inverter (
    .clk_in (phase0),
    .clk_out(clk_shift2)
  );

  tia_clock_inverter u_shift3_inverter (
    .clk_in (phase1),
    .clk_out(clk_shift3)
  );

  // PHASE MARKER
  always_ff @(posedge clk_shift0 or negedge divider_reset_n) begin
    if (!divider_reset_n) begin
      phase_marker <= 1'b0;
    end else begin
      phase_marker <= ~phase_marker;
    end
  end

  // The gate keeps the pin known in functional simulation, where this flop
  // never sees a clock edge.
  assign scan_phase = phase_marker && test_mode;

  // CLOCK SELECTION
  tia_clock_mux u_meas_clock_mux (
    .clk_func    (clk_meas),
    .clk_shift   (clk_shift0),
    .select_shift(test_mode),
    .clk_out     (meas_clock)
  );

  tia_clock_mux u_fab_clock_mux (
    .clk_func    (hclk),
    .clk_shift   (clk_shift0),
    .select_shift(test_mode),
    .clk_out     (fab_clock)
  );

  tia_clock_mux u_channel0_clock_mux (
    .clk_func    (clk_meas),
    .clk_shift   (clk_shift0),
    .select_shift(test_mode),
    .clk_out     (channel_clock[0])
  );

  tia_clock_mux u_channel1_clock_mux (
    .clk_func    (clk_meas),
    .clk_shift   (clk_shift1),
    .select_shift(test_mode),
    .clk_out     (channel_clock[1])
  );

  tia_clock_mux u_channel2_clock_mux (
    .clk_func    (clk_meas),
    .clk_shift   (clk_shift2),
    .select_shift(test_mode),
    .clk_out     (channel_clock[2])
  );

  tia_clock_mux u_channel3_clock_mux (
    .clk_func    (clk_meas),
    .clk_shift   (clk_shift3),
    .select_shift(test_mode),
    .clk_out     (channel_clock[3])
  );

  // MEASUREMENT DOMAIN RESET
  tia_reset_edge_sync u_meas_reset_sync (
    .clk       (meas_clock),
    .rst_n     (rst_meas_n),
    .test_mode (test_mode),
    .rst_sync_n(meas_reset_n)
  );

endmodule
