// AHB-Lite slave with registered outputs, waiting on the host bridge.
module tia_ahb_slave
  import tia_pkg::*;
(
  input  logic                      hclk,
  input  logic                      hresetn,
  input  logic                      hsel,
  input  logic [HOST_ADDR_BITS+1:0] haddr,
  input  logic [1:0]                htrans,
  input  logic                      hwrite,
  input  logic [2:0]                hsize,
  input  logic [31:0]               hwdata,
  input  logic                      hready,
  output logic                      hreadyout,
  output logic                      hresp,
  output logic [31:0]               hrdata,

  // HOST BRIDGE
  output logic                      start,
  output logic                      write,
  output logic [HOST_ADDR_BITS-1:0] address,
  output logic [31:0]               wdata,
  input  logic                      done,
  input  logic                      forwarded,
  input  logic                      response_error,
  input  logic [31:0]               response_rdata
);

  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ = 2'b11;

  logic transfer;
  logic aligned;
  logic data_phase;                                // first data-phase cycle, hwdata valid
  logic waiting;
  logic failed;

  assign transfer = hsel && hready && (htrans == NONSEQ || htrans == SEQ);
  assign aligned = hsize == 3'b010 && haddr[1:0] == 2'b00;

  assign start = data_phase;
  assign wdata = hwdata;
  assign failed = !forwarded || response_error;

  // hreadyout high marks the cycle in which an address phase is taken.
  // response_error is the bridge's held_error, loaded on hclk, and
  // response_rdata comes from clk_meas, still since the answer that loaded
  // it. Both are sampled only with done.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      hrdata <= '0;
      data_phase <= 1'b0;
      waiting <= 1'b0;
      write <= 1'b0;
      address <= '0;
    end else if (hreadyout) begin
      hrdata <= '0;
      if (transfer) begin
        hreadyout <= 1'b0;
        hresp <= !aligned;
        data_phase <= aligned;
        write <= hwrite;
        address <= haddr[HOST_ADDR_BITS+1:2];
      end else begin
        hresp <= 1'b0;
      end
    end else if (hresp) begin
      hreadyout <= 1'b1;
    end else if (data_phase) begin
      data_phase <= 1'b0;
      waiting <= 1'b1;
    end else if (waiting && done) begin
      waiting <= 1'b0;
      hreadyout <= !failed;
      hresp <= failed;
      hrdata <= (!failed && !write) ? response_rdata : '0;
    end
  end

endmodule
