// clk_fab half of the host bridge, one request at a time.
module tia_ahb_bridge_fab
  import tia_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      handshake_rst_n,    // low only while both resets are low

  // FROM THE AHB SLAVE
  input  logic                      start,
  input  logic                      write,
  input  logic [HOST_ADDR_BITS-1:0] address,
  input  logic [31:0]               wdata,
  output logic                      done,
  output logic                      forwarded,          // with done: the response below is valid
  output logic                      held_error,

  // TO AND FROM THE CLK_MEAS SIDE
  output logic                      request_toggle,
  output logic                      request_write,
  output logic [HOST_ADDR_BITS-1:0] request_address,
  output logic [31:0]               request_wdata,
  input  logic                      response_toggle,
  input  logic                      response_error,
  input  logic                      meas_ready
);

  // One flop per state, idle when all are low, so that hresetn falling at
  // any phase can only lower the load and issue enables below.
  logic holding;                                   // waiting for the previous response
  logic sending;                                   // fields loaded, toggle at the next edge
  logic waiting;                                   // toggle sent
  logic commit;                                    // toggle flips at the next edge
  logic idle;
  logic response_sync;
  logic ready_sync;
  logic matched;
  logic load;
  logic issue;

  tia_sync u_response_sync (
    .clk  (clk),
    .rst_n(handshake_rst_n),
    .d    (response_toggle),
    .q    (response_sync)
  );

  tia_sync u_ready_sync (
    .clk  (clk),
    .rst_n(handshake_rst_n),
    .d    (meas_ready),
    .q    (ready_sync)
  );

  assign idle = !holding && !sending && !waiting;
  assign matched = !commit && response_sync == request_toggle;

  assign load = (idle && start && matched)
             || (holding && ready_sync && matched);
  assign issue = sending && ready_sync && matched;

  // A sent request always gets an answer, ERROR included, even across
  // rst_meas_n, so waiting ends only on the response toggle. Ending it on
  // ready_sync low could turn an answer given before the reset into ERROR.
  assign forwarded = waiting && matched;
  assign done = forwarded || ((holding || sending) && !ready_sync);

  // STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      holding <= 1'b0;
      sending <= 1'b0;
      waiting <= 1'b0;
    end else begin
      holding <= (idle && start && !matched)
              || (holding && ready_sync && !matched)
              || (sending && ready_sync && !matched);
      sending <= load;
      waiting <= issue || (waiting && !done);
    end
  end

  // response_error settles no later than the response toggle moves. The slave
  // reads this copy, taken at least one edge after the response synchronizer
  // moved, so it has had a whole cycle to settle when the slave samples it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_error <= 1'b1;
    end else if (!forwarded) begin
      held_error <= response_error;
    end
  end

  // HANDSHAKE REGISTERS
  // hresetn alone leaves these, since the clk_meas side may still be taking
  // them. The fields load at one edge, the send is decided into commit at the
  // next and the toggle flips at the one after. hresetn can cut the decision
  // and leave commit metastable, but commit has a whole cycle to settle, so
  // the toggle that u_request_sync samples flips cleanly or not at all.
  always_ff @(posedge clk or negedge handshake_rst_n) begin
    if (!handshake_rst_n) begin
      commit <= 1'b0;
      request_toggle <= 1'b0;
      request_write <= 1'b0;
      request_address <= '0;
      request_wdata <= '0;
    end else begin
      commit <= issue;
      if (commit) begin
        request_toggle <= ~request_toggle;
      end
      if (load) begin
        request_write <= write;
        request_address <= address;
        request_wdata <= wdata;
      end
    end
  end

endmodule
