// clk_meas half of the host bridge.
module tia_ahb_bridge_meas
  import tia_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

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

  // The clk_fab side may still send a request on a stale ready_sync up to
  // three hclk periods after ready falls. Nine cycles of wake let the last
  // such toggle pass u_request_sync before ready rises, also after a reset
  // of one cycle, which holds ready low from one edge to the next.
  localparam logic [3:0] WAKE_CYCLES = 4'd9;

  logic       request_sync;
  logic       request_seen;
  logic [3:0] wake_count;
  logic       accept;
  logic       refusing;                            // ready low after the last edge
  logic       answer;                              // host_ack at the last edge
  logic       answer_held;

  // Not reset, so that the toggle that the wake copies and the refusal below
  // compare against never moves with rst_meas_n.
  tia_sync u_request_sync (
    .clk  (clk),
    .rst_n(1'b1),
    .d    (request_toggle),
    .q    (request_sync)
  );

  assign accept = ready && request_sync != request_seen;

  // WAKE
  // While ready is low, request_seen follows the request toggle, so a request
  // sent before or during the reset is never carried out.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
      wake_count <= '0;
      request_seen <= 1'b0;
    end else if (!ready) begin
      wake_count <= wake_count + 1'b1;
      request_seen <= request_sync;
      if (wake_count == WAKE_CYCLES) begin
        ready <= 1'b1;
      end
    end else if (accept) begin
      request_seen <= request_sync;
    end
  end

  // REQUEST
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_request <= 1'b0;
      host_write <= 1'b0;
      host_address <= '0;
      host_wdata <= '0;
    end else begin
      host_request <= accept;
      if (accept) begin
        host_write <= request_write;
        host_address <= request_address;
        host_wdata <= request_wdata;
      end
    end
  end

  // RESPONSE
  // The response registers have no reset, and every input that decides them
  // here comes from a flop, so rst_meas_n can never cut a change of the
  // response toggle or turn an answer already given into ERROR. The register
  // bus's answer is taken at one edge, and the toggle flips two edges later
  // only if ready was still high after the edge between. An answer that the
  // reset may have cut is dropped there, and the refusal below answers its
  // request with ERROR. Refusing covers every edge at which the wake copies
  // the request toggle, and the edges in reset.
  always_ff @(posedge clk) begin
    refusing <= !ready && wake_count != WAKE_CYCLES;
    answer <= host_ack;
    answer_held <= answer;
    if (host_ack) begin
      response_error <= host_error;
      response_rdata <= host_rdata;
    end
    if (refusing) begin
      if (response_toggle != request_sync) begin
        response_error <= 1'b1;
      end
      response_toggle <= request_sync;
    end else if (answer_held) begin
      response_toggle <= !response_toggle;
    end
  end

endmodule
