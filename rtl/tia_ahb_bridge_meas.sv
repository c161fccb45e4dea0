// clk_meas half of the host bridge.
module tia_ahb_bridge_meas
  import tia_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      hresetn,

  // FROM THE CLK_FAB SIDE
  input  logic                      request_toggle,
  input  logic                      request_write,
  input  logic [HOST_ADDR_BITS-1:0] request_address,
  input  logic [31:0]               request_wdata,
  output logic                      response_toggle,
  output logic                      response_error,
  output logic [31:0]               response_rdata,
  output logic                      ready,

  // REGISTER BUS
  output logic                      host_request,
  output logic                      host_write,
  output logic [HOST_ADDR_BITS-1:0] host_address,
  output logic [31:0]               host_wdata,
  input  logic                      host_ack,
  input  logic                      host_error,
  input  logic [31:0]               host_rdata
);

  logic       request_sync;
  logic       fab_active;
  logic       request_seen;
  logic [1:0] wake_count;
  logic       busy;
  logic       accept;
  logic       answer;

  tia_sync u_request_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (request_toggle),
    .q    (request_sync)
  );

  tia_sync u_fab_reset_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (hresetn),
    .q    (fab_active)
  );

  // A request toggle that hresetn clears can pass for a new request before
  // fab_active falls. It then carries the reset value of the request, a read
  // of ID, which has no side effect.
  assign accept = ready && fab_active && !busy && request_sync != request_seen;
  assign answer = ready && fab_active && host_ack;

  // HANDSHAKE
  // After a reset here the response toggle is set to the request toggle, so a
  // request raised before the reset ends with ERROR and is never carried out.
  // An hresetn returns both toggles to zero, so an access already issued
  // completes without moving the response toggle, and its response is dropped.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
      wake_count <= '0;
      request_seen <= 1'b0;
      response_toggle <= 1'b0;
    end else if (!ready) begin
      wake_count <= wake_count + 1'b1;
      if (wake_count == 2'd2) begin
        ready <= 1'b1;
        request_seen <= request_sync;
        response_toggle <= request_sync;
      end
    end else if (!fab_active) begin
      request_seen <= 1'b0;
      response_toggle <= 1'b0;
    end else if (accept) begin
      request_seen <= request_sync;
    end else if (answer) begin
      response_toggle <= request_seen;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      host_request <= 1'b0;
    end else begin
      host_request <= accept;
      if (accept) begin
        busy <= 1'b1;
      end else if (host_ack) begin
        busy <= 1'b0;
      end
    end
  end

  // REQUEST AND RESPONSE DATA
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_write <= 1'b0;
      host_address <= '0;
      host_wdata <= '0;
      response_error <= 1'b1;
      response_rdata <= '0;
    end else begin
      if (accept) begin
        host_write <= request_write;
        host_address <= request_address;
        host_wdata <= request_wdata;
      end
      if (answer) begin
        response_error <= host_error;
        response_rdata <= host_rdata;
      end
    end
  end

endmodule
