// clk_fab half of the host bridge, one request at a time.
module tia_ahb_bridge_fab
  import tia_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_mode,

  // FROM THE AHB SLAVE
  input  logic                      start,
  input  logic                      write,
  input  logic [HOST_ADDR_BITS-1:0] address,
  input  logic [31:0]               wdata,
  output logic                      done,
  output logic                      forwarded,          // with done: the response below is valid

  // TO AND FROM THE CLK_MEAS SIDE
  output logic                      request_toggle,
  output logic                      request_write,
  output logic [HOST_ADDR_BITS-1:0] request_address,
  output logic [31:0]               request_wdata,
  input  logic                      response_toggle,
  input  logic                      meas_ready
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] HOLD = 2'd1;
  localparam logic [1:0] WAIT = 2'd2;
  localparam logic [1:0] REFUSE = 2'd3;

  logic [1:0] state;
  logic [3:0] settle;
  logic       settled;
  logic       response_sync;
  logic       ready_sync;
  logic       matched;
  logic       issue;

  tia_sync u_response_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (response_toggle),
    .q    (response_sync)
  );

  tia_sync u_ready_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (meas_ready),
    .q    (ready_sync)
  );

  // The clk_meas side drops its handshake state within four clk_meas cycles of
  // hresetn falling. With clk_meas more than twice as fast, two cycles of settling
  // make sure that response_sync shows it. In the test modes both halves run on
  // clk_shift0, and the dropped state reaches response_sync five edges after the
  // first edge with hresetn low, so settling takes four cycles there.
  assign settled = test_mode ? settle[3] : settle[1];
  assign matched = response_sync == request_toggle;

  assign issue = (state == IDLE && start && matched && settled && ready_sync)
              || (state == HOLD && matched && settled && ready_sync);

  assign forwarded = state == WAIT && matched;
  assign done = forwarded
             || state == REFUSE
             || (state == HOLD && settled && (!ready_sync || !matched))
             || (state == WAIT && !ready_sync);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      settle <= '0;
      request_toggle <= 1'b0;
    end else begin
      settle <= {settle[2:0], 1'b1};
      if (issue) begin
        request_toggle <= ~request_toggle;
      end
      case (state)
        IDLE: begin
          if (start && settled && !matched) begin
            state <= REFUSE;
          end else if (issue) begin
            state <= WAIT;
          end else if (start) begin
            state <= HOLD;
          end
        end
        HOLD: begin
          if (issue) begin
            state <= WAIT;
          end else if (done) begin
            state <= IDLE;
          end
        end
        WAIT: begin
          if (done) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Loaded only while no request is outstanding, so the clk_meas side never
  // sees these change under a pending toggle. Before settling, an unmatched
  // toggle is only the clk_meas side's state that hresetn is about to drop.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_write <= 1'b0;
      request_address <= '0;
      request_wdata <= '0;
    end else if (state == IDLE && start && (matched || !settled)) begin
      request_write <= write;
      request_address <= address;
      request_wdata <= wdata;
    end
  end

endmodule
