// Top level of Tabor-TIA with its host port, control units and four channel partitions.
module tia_top
  import tia_pkg::*;
(
  input  logic                  clk_meas,
  input  logic                  rst_meas_n,
  input  logic                  tdc0_valid,
  input  logic                  tdc0_edge,
  input  logic [7:0]            tdc0_code,
  input  logic                  tdc1_valid,
  input  logic                  tdc1_edge,
  input  logic [7:0]            tdc1_code,
  input  logic                  tdc2_valid,
  input  logic                  tdc2_edge,
  input  logic [7:0]            tdc2_code,
  input  logic                  tdc3_valid,
  input  logic                  tdc3_edge,
  input  logic [7:0]            tdc3_code,
  input  logic                  hclk,
  input  logic                  hresetn,
  input  logic                  hsel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]           haddr,              // bits 31:18 are decoded outside
  input  logic [1:0]            htrans,
  input  logic                  hwrite,
  input  logic [2:0]            hsize,
  input  logic [2:0]            hburst,             // accepted and ignored
  input  logic [3:0]            hprot,
  input  logic                  hmastlock,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]           hwdata,
  input  logic                  hready,
  output logic                  hreadyout,
  output logic                  hresp,
  output logic [31:0]           hrdata,
  output logic                  irq,
  input  logic                  clk_test,
  input  logic                  test_mode,
  input  logic                  scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_PORTS-1:0] scan_in,            // the top's own chains are stitched by the flow
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_PORTS-1:0] scan_out,
  output logic                  scan_phase
);

  // CLOCKS AND RESETS
  logic       meas_clock;
  logic       fab_clock;
  logic [3:0] channel_clock;
  logic       meas_reset_n;
  logic       handshake_clear_n;                    // low only while both resets are low
  logic       handshake_reset_n;

  // HOST PATH
  logic                      slave_start;
  logic                      slave_write;
  logic [HOST_ADDR_BITS-1:0] slave_address;
  logic [31:0]               slave_wdata;
  logic                      bridge_done;
  logic                      bridge_forwarded;
  logic                      request_toggle;
  logic                      request_write;
  logic [HOST_ADDR_BITS-1:0] request_address;
  logic [31:0]               request_wdata;
  logic                      response_toggle;
  logic                      response_error;
  logic                      held_error;
  logic [31:0]               response_rdata;
  logic                      meas_ready;
  logic                      host_request;
  logic                      host_write;
  logic [HOST_ADDR_BITS-1:0] host_address;
  logic [31:0]               host_wdata;
  logic                      host_ack;
  logic                      host_error;
  logic [31:0]               host_rdata;
  logic                      irq_level;

  // MEASUREMENT CONTROL
  logic [TIME_BITS-1:0] time_count;
  logic [1:0]           sequencer_state;
  logic                 arm;
  logic                 clear;
  logic                 abort;
  logic [TIME_BITS-1:0] gate_start;
  logic [31:0]          gate_length;
  logic [3:0]           channel_enable;
  logic [3:0]           run;
  logic [3:0]           gate;
  logic                 clear_pulse;
  logic                 acquisition_done;
  logic                 clear_done;

  // MEMORY BIST
  logic                      bist_start;
  logic                      bist_running;
  logic                      bist_done;
  logic                      bist_finished;
  logic                      bist_en;
  logic                      bist_port_b;
  logic                      bist_men;
  logic                      bist_wen;
  logic                      bist_ren;
  logic [BIST_ADDR_BITS-1:0] bist_addr;
  logic                      bist_data;
  logic                      bist_check;
  logic                      bist_clear;

  // CHANNEL BOUNDARY
  logic [3:0]       channel_request;
  logic [3:0]       channel_busy;
  logic [3:0]       channel_ack;
  logic [3:0]       channel_error;
  logic [3:0][31:0] channel_rdata;
  logic [3:0][2:0]  channel_fail;

  // CHANNEL PINS
  logic [3:0][TIME_BITS-1:0]      tb_time;
  logic [3:0]                     acq_run;
  logic [3:0]                     acq_gate;
  logic [3:0]                     acq_clear;
  logic [3:0]                     acq_busy;
  logic [3:0]                     reg_req;
  logic [3:0]                     reg_write;
  logic [3:0][REG_ADDR_BITS-1:0]  reg_addr;
  logic [3:0][31:0]               reg_wdata;
  logic [3:0]                     reg_ack;
  logic [3:0]                     reg_err;
  logic [3:0][31:0]               reg_rdata;
  logic [3:0]                     bist_en_pin;
  logic [3:0]                     bist_port_b_pin;
  logic [3:0]                     bist_men_pin;
  logic [3:0]                     bist_wen_pin;
  logic [3:0]                     bist_ren_pin;
  logic [3:0][BIST_ADDR_BITS-1:0] bist_addr_pin;
  logic [3:0]                     bist_data_pin;
  logic [3:0]                     bist_check_pin;
  logic [3:0]                     bist_clear_pin;
  logic [3:0][2:0]                bist_fail;

  // TEST CONTROL
  tia_scan_ctrl u_scan_ctrl (
    .clk_meas     (clk_meas),
    .hclk         (hclk),
    .clk_test     (clk_test),
    .test_mode    (test_mode),
    .rst_meas_n   (rst_meas_n),
    .meas_clock   (meas_clock),
    .fab_clock    (fab_clock),
    .channel_clock(channel_clock),
    .meas_reset_n (meas_reset_n),
    .scan_phase   (scan_phase)
  );

  assign scan_out[SCAN_PORTS-1:4*SCAN_CHAINS] = '0;

  // HOST PORT
  tia_ahb_slave u_ahb_slave (
    .hclk          (fab_clock),
    .hresetn       (hresetn),
    .hsel          (hsel),
    .haddr         (haddr[HOST_ADDR_BITS+1:0]),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hwdata        (hwdata),
    .hready        (hready),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .hrdata        (hrdata),
    .start         (slave_start),
    .write         (slave_write),
    .address       (slave_address),
    .wdata         (slave_wdata),
    .done          (bridge_done),
    .forwarded     (bridge_forwarded),
    .response_error(held_error),
    .response_rdata(response_rdata)
  );

  // The bridge's clk_fab handshake registers are read by the clk_meas side,
  // so neither reset alone may clear them.
  assign handshake_clear_n = hresetn | rst_meas_n;

  tia_reset_sync u_handshake_reset_sync (
    .clk       (fab_clock),
    .rst_n     (handshake_clear_n),
    .test_mode (test_mode),
    .rst_sync_n(handshake_reset_n)
  );

  tia_ahb_bridge_fab u_bridge_fab (
    .clk            (fab_clock),
    .rst_n          (hresetn),
    .handshake_rst_n(handshake_reset_n),
    .start          (slave_start),
    .write          (slave_write),
    .address        (slave_address),
    .wdata          (slave_wdata),
    .done           (bridge_done),
    .forwarded      (bridge_forwarded),
    .held_error     (held_error),
    .request_toggle (request_toggle),
    .request_write  (request_write),
    .request_address(request_address),
    .request_wdata  (request_wdata),
    .response_toggle(response_toggle),
    .response_error (response_error),
    .meas_ready     (meas_ready)
  );

  tia_ahb_bridge_meas u_bridge_meas (
    .clk            (meas_clock),
    .rst_n          (meas_reset_n),
    .request_toggle (request_toggle),
    .request_write  (request_write),
    .request_address(request_address),
    .request_wdata  (request_wdata),
    .response_toggle(response_toggle),
    .response_error (response_error),
    .response_rdata (response_rdata),
    .ready          (meas_ready),
    .host_request   (host_request),
    .host_write     (host_write),
    .host_address   (host_address),
    .host_wdata     (host_wdata),
    .host_ack       (host_ack),
    .host_error     (host_error),
    .host_rdata     (host_rdata)
  );

  tia_irq u_irq (
    .clk      (fab_clock),
    .rst_n    (hresetn),
    .irq_level(irq_level),
    .irq      (irq)
  );

  // REGISTERS AND CONTROL
  tia_regbus u_regbus (
    .clk             (meas_clock),
    .rst_n           (meas_reset_n),
    .host_request    (host_request),
    .host_write      (host_write),
    .host_address    (host_address),
    .host_wdata      (host_wdata),
    .host_ack        (host_ack),
    .host_error      (host_error),
    .host_rdata      (host_rdata),
    .time_count      (time_count),
    .sequencer_state (sequencer_state),
    .acquisition_done(acquisition_done),
    .clear_done      (clear_done),
    .arm             (arm),
    .clear           (clear),
    .abort           (abort),
    .gate_start      (gate_start),
    .gate_length     (gate_length),
    .channel_enable  (channel_enable),
    .bist_running    (bist_running),
    .bist_done       (bist_done),
    .bist_finished   (bist_finished),
    .bist_fail       (channel_fail),
    .bist_start      (bist_start),
    .channel_request (channel_request),
    .channel_ack     (channel_ack),
    .channel_error   (channel_error),
    .channel_rdata   (channel_rdata),
    .irq_level       (irq_level)
  );

  tia_time_base u_time_base (
    .clk       (meas_clock),
    .rst_n     (meas_reset_n),
    .time_count(time_count)
  );

  tia_sequencer u_sequencer (
    .clk             (meas_clock),
    .rst_n           (meas_reset_n),
    .arm             (arm),
    .clear           (clear),
    .abort           (abort),
    .time_count      (time_count),
    .gate_start      (gate_start),
    .gate_length     (gate_length),
    .channel_enable  (channel_enable),
    .channel_busy    (channel_busy),
    .state           (sequencer_state),
    .run             (run),
    .gate            (gate),
    .clear_pulse     (clear_pulse),
    .acquisition_done(acquisition_done),
    .clear_done      (clear_done)
  );

  tia_mbist u_mbist (
    .clk        (meas_clock),
    .rst_n      (meas_reset_n),
    .start      (bist_start),
    .running    (bist_running),
    .done       (bist_done),
    .finished   (bist_finished),
    .bist_en    (bist_en),
    .bist_port_b(bist_port_b),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_check (bist_check),
    .bist_clear (bist_clear)
  );

  // CHANNELS
  tia_boundary u_boundary0 (
    .clk            (meas_clock),
    .rst_n          (meas_reset_n),
    .time_count     (time_count),
    .run            (run[0]),
    .gate           (gate[0]),
    .clear          (clear_pulse),
    .request        (channel_request[0]),
    .write          (host_write),
    .address        (host_address[REG_ADDR_BITS-1:0]),
    .wdata          (host_wdata),
    .bist_en        (bist_en),
    .bist_port_b    (bist_port_b),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_check     (bist_check),
    .bist_clear     (bist_clear),
    .busy           (channel_busy[0]),
    .ack            (channel_ack[0]),
    .error          (channel_error[0]),
    .rdata          (channel_rdata[0]),
    .fail           (channel_fail[0]),
    .tb_time        (tb_time[0]),
    .acq_run        (acq_run[0]),
    .acq_gate       (acq_gate[0]),
    .acq_clear      (acq_clear[0]),
    .acq_busy       (acq_busy[0]),
    .reg_req        (reg_req[0]),
    .reg_write      (reg_write[0]),
    .reg_addr       (reg_addr[0]),
    .reg_wdata      (reg_wdata[0]),
    .reg_ack        (reg_ack[0]),
    .reg_err        (reg_err[0]),
    .reg_rdata      (reg_rdata[0]),
    .bist_en_pin    (bist_en_pin[0]),
    .bist_port_b_pin(bist_port_b_pin[0]),
    .bist_men_pin   (bist_men_pin[0]),
    .bist_wen_pin   (bist_wen_pin[0]),
    .bist_ren_pin   (bist_ren_pin[0]),
    .bist_addr_pin  (bist_addr_pin[0]),
    .bist_data_pin  (bist_data_pin[0]),
    .bist_check_pin (bist_check_pin[0]),
    .bist_clear_pin (bist_clear_pin[0]),
    .bist_fail      (bist_fail[0])
  );

  tia_channel u_channel0 (
    .clk        (channel_clock[0]),
    .rst_n      (meas_reset_n),
    .tdc_valid  (tdc0_valid),
    .tdc_edge   (tdc0_edge),
    .tdc_code   (tdc0_code),
    .tb_time    (tb_time[0]),
    .acq_run    (acq_run[0]),
    .acq_gate   (acq_gate[0]),
    .acq_clear  (acq_clear[0]),
    .acq_busy   (acq_busy[0]),
    .reg_req    (reg_req[0]),
    .reg_write  (reg_write[0]),
    .reg_addr   (reg_addr[0]),
    .reg_wdata  (reg_wdata[0]),
    .reg_ack    (reg_ack[0]),
    .reg_err    (reg_err[0]),
    .reg_rdata  (reg_rdata[0]),
    .bist_en    (bist_en_pin[0]),
    .bist_port_b(bist_port_b_pin[0]),
    .bist_men   (bist_men_pin[0]),
    .bist_wen   (bist_wen_pin[0]),
    .bist_ren   (bist_ren_pin[0]),
    .bist_addr  (bist_addr_pin[0]),
    .bist_data  (bist_data_pin[0]),
    .bist_check (bist_check_pin[0]),
    .bist_clear (bist_clear_pin[0]),
    .bist_fail  (bist_fail[0]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[0 +: SCAN_CHAINS]),
    .scan_out   (scan_out[0 +: SCAN_CHAINS])
  );

  tia_boundary u_boundary1 (
    .clk            (meas_clock),
    .rst_n          (meas_reset_n),
    .time_count     (time_count),
    .run            (run[1]),
    .gate           (gate[1]),
    .clear          (clear_pulse),
    .request        (channel_request[1]),
    .write          (host_write),
    .address        (host_address[REG_ADDR_BITS-1:0]),
    .wdata          (host_wdata),
    .bist_en        (bist_en),
    .bist_port_b    (bist_port_b),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_check     (bist_check),
    .bist_clear     (bist_clear),
    .busy           (channel_busy[1]),
    .ack            (channel_ack[1]),
    .error          (channel_error[1]),
    .rdata          (channel_rdata[1]),
    .fail           (channel_fail[1]),
    .tb_time        (tb_time[1]),
    .acq_run        (acq_run[1]),
    .acq_gate       (acq_gate[1]),
    .acq_clear      (acq_clear[1]),
    .acq_busy       (acq_busy[1]),
    .reg_req        (reg_req[1]),
    .reg_write      (reg_write[1]),
    .reg_addr       (reg_addr[1]),
    .reg_wdata      (reg_wdata[1]),
    .reg_ack        (reg_ack[1]),
    .reg_err        (reg_err[1]),
    .reg_rdata      (reg_rdata[1]),
    .bist_en_pin    (bist_en_pin[1]),
    .bist_port_b_pin(bist_port_b_pin[1]),
    .bist_men_pin   (bist_men_pin[1]),
    .bist_wen_pin   (bist_wen_pin[1]),
    .bist_ren_pin   (bist_ren_pin[1]),
    .bist_addr_pin  (bist_addr_pin[1]),
    .bist_data_pin  (bist_data_pin[1]),
    .bist_check_pin (bist_check_pin[1]),
    .bist_clear_pin (bist_clear_pin[1]),
    .bist_fail      (bist_fail[1])
  );

  tia_channel u_channel1 (
    .clk        (channel_clock[1]),
    .rst_n      (meas_reset_n),
    .tdc_valid  (tdc1_valid),
    .tdc_edge   (tdc1_edge),
    .tdc_code   (tdc1_code),
    .tb_time    (tb_time[1]),
    .acq_run    (acq_run[1]),
    .acq_gate   (acq_gate[1]),
    .acq_clear  (acq_clear[1]),
    .acq_busy   (acq_busy[1]),
    .reg_req    (reg_req[1]),
    .reg_write  (reg_write[1]),
    .reg_addr   (reg_addr[1]),
    .reg_wdata  (reg_wdata[1]),
    .reg_ack    (reg_ack[1]),
    .reg_err    (reg_err[1]),
    .reg_rdata  (reg_rdata[1]),
    .bist_en    (bist_en_pin[1]),
    .bist_port_b(bist_port_b_pin[1]),
    .bist_men   (bist_men_pin[1]),
    .bist_wen   (bist_wen_pin[1]),
    .bist_ren   (bist_ren_pin[1]),
    .bist_addr  (bist_addr_pin[1]),
    .bist_data  (bist_data_pin[1]),
    .bist_check (bist_check_pin[1]),
    .bist_clear (bist_clear_pin[1]),
    .bist_fail  (bist_fail[1]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[SCAN_CHAINS +: SCAN_CHAINS]),
    .scan_out   (scan_out[SCAN_CHAINS +: SCAN_CHAINS])
  );

  tia_boundary u_boundary2 (
    .clk            (meas_clock),
    .rst_n          (meas_reset_n),
    .time_count     (time_count),
    .run            (run[2]),
    .gate           (gate[2]),
    .clear          (clear_pulse),
    .request        (channel_request[2]),
    .write          (host_write),
    .address        (host_address[REG_ADDR_BITS-1:0]),
    .wdata          (host_wdata),
    .bist_en        (bist_en),
    .bist_port_b    (bist_port_b),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_check     (bist_check),
    .bist_clear     (bist_clear),
    .busy           (channel_busy[2]),
    .ack            (channel_ack[2]),
    .error          (channel_error[2]),
    .rdata          (channel_rdata[2]),
    .fail           (channel_fail[2]),
    .tb_time        (tb_time[2]),
    .acq_run        (acq_run[2]),
    .acq_gate       (acq_gate[2]),
    .acq_clear      (acq_clear[2]),
    .acq_busy       (acq_busy[2]),
    .reg_req        (reg_req[2]),
    .reg_write      (reg_write[2]),
    .reg_addr       (reg_addr[2]),
    .reg_wdata      (reg_wdata[2]),
    .reg_ack        (reg_ack[2]),
    .reg_err        (reg_err[2]),
    .reg_rdata      (reg_rdata[2]),
    .bist_en_pin    (bist_en_pin[2]),
    .bist_port_b_pin(bist_port_b_pin[2]),
    .bist_men_pin   (bist_men_pin[2]),
    .bist_wen_pin   (bist_wen_pin[2]),
    .bist_ren_pin   (bist_ren_pin[2]),
    .bist_addr_pin  (bist_addr_pin[2]),
    .bist_data_pin  (bist_data_pin[2]),
    .bist_check_pin (bist_check_pin[2]),
    .bist_clear_pin (bist_clear_pin[2]),
    .bist_fail      (bist_fail[2])
  );

  tia_channel u_channel2 (
    .clk        (channel_clock[2]),
    .rst_n      (meas_reset_n),
    .tdc_valid  (tdc2_valid),
    .tdc_edge   (tdc2_edge),
    .tdc_code   (tdc2_code),
    .tb_time    (tb_time[2]),
    .acq_run    (acq_run[2]),
    .acq_gate   (acq_gate[2]),
    .acq_clear  (acq_clear[2]),
    .acq_busy   (acq_busy[2]),
    .reg_req    (reg_req[2]),
    .reg_write  (reg_write[2]),
    .reg_addr   (reg_addr[2]),
    .reg_wdata  (reg_wdata[2]),
    .reg_ack    (reg_ack[2]),
    .reg_err    (reg_err[2]),
    .reg_rdata  (reg_rdata[2]),
    .bist_en    (bist_en_pin[2]),
    .bist_port_b(bist_port_b_pin[2]),
    .bist_men   (bist_men_pin[2]),
    .bist_wen   (bist_wen_pin[2]),
    .bist_ren   (bist_ren_pin[2]),
    .bist_addr  (bist_addr_pin[2]),
    .bist_data  (bist_data_pin[2]),
    .bist_check (bist_check_pin[2]),
    .bist_clear (bist_clear_pin[2]),
    .bist_fail  (bist_fail[2]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[2*SCAN_CHAINS +: SCAN_CHAINS]),
    .scan_out   (scan_out[2*SCAN_CHAINS +: SCAN_CHAINS])
  );

  tia_boundary u_boundary3 (
    .clk            (meas_clock),
    .rst_n          (meas_reset_n),
    .time_count     (time_count),
    .run            (run[3]),
    .gate           (gate[3]),
    .clear          (clear_pulse),
    .request        (channel_request[3]),
    .write          (host_write),
    .address        (host_address[REG_ADDR_BITS-1:0]),
    .wdata          (host_wdata),
    .bist_en        (bist_en),
    .bist_port_b    (bist_port_b),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_check     (bist_check),
    .bist_clear     (bist_clear),
    .busy           (channel_busy[3]),
    .ack            (channel_ack[3]),
    .error          (channel_error[3]),
    .rdata          (channel_rdata[3]),
    .fail           (channel_fail[3]),
    .tb_time        (tb_time[3]),
    .acq_run        (acq_run[3]),
    .acq_gate       (acq_gate[3]),
    .acq_clear      (acq_clear[3]),
    .acq_busy       (acq_busy[3]),
    .reg_req        (reg_req[3]),
    .reg_write      (reg_write[3]),
    .reg_addr       (reg_addr[3]),
    .reg_wdata      (reg_wdata[3]),
    .reg_ack        (reg_ack[3]),
    .reg_err        (reg_err[3]),
    .reg_rdata      (reg_rdata[3]),
    .bist_en_pin    (bist_en_pin[3]),
    .bist_port_b_pin(bist_port_b_pin[3]),
    .bist_men_pin   (bist_men_pin[3]),
    .bist_wen_pin   (bist_wen_pin[3]),
    .bist_ren_pin   (bist_ren_pin[3]),
    .bist_addr_pin  (bist_addr_pin[3]),
    .bist_data_pin  (bist_data_pin[3]),
    .bist_check_pin (bist_check_pin[3]),
    .bist_clear_pin (bist_clear_pin[3]),
    .bist_fail      (bist_fail[3])
  );

  tia_channel u_channel3 (
    .clk        (channel_clock[3]),
    .rst_n      (meas_reset_n),
    .tdc_valid  (tdc3_valid),
    .tdc_edge   (tdc3_edge),
    .tdc_code   (tdc3_code),
    .tb_time    (tb_time[3]),
    .acq_run    (acq_run[3]),
    .acq_gate   (acq_gate[3]),
    .acq_clear  (acq_clear[3]),
    .acq_busy   (acq_busy[3]),
    .reg_req    (reg_req[3]),
    .reg_write  (reg_write[3]),
    .reg_addr   (reg_addr[3]),
    .reg_wdata  (reg_wdata[3]),
    .reg_ack    (reg_ack[3]),
    .reg_err    (reg_err[3]),
    .reg_rdata  (reg_rdata[3]),
    .bist_en    (bist_en_pin[3]),
    .bist_port_b(bist_port_b_pin[3]),
    .bist_men   (bist_men_pin[3]),
    .bist_wen   (bist_wen_pin[3]),
    .bist_ren   (bist_ren_pin[3]),
    .bist_addr  (bist_addr_pin[3]),
    .bist_data  (bist_data_pin[3]),
    .bist_check (bist_check_pin[3]),
    .bist_clear (bist_clear_pin[3]),
    .bist_fail  (bist_fail[3]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3*SCAN_CHAINS +: SCAN_CHAINS]),
    .scan_out   (scan_out[3*SCAN_CHAINS +: SCAN_CHAINS])
  );

endmodule
