// Fine code correction from the calibration table, and slot alignment of the edge.
module tia_timestamp
  import tia_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     port_valid,
  input  logic                                     port_polarity,
  input  logic [7:0]                               port_code,
  input  logic                                     slot_run,
  input  logic                                     slot_gate,
  input  logic [CAL_ENTRIES-1:0][FINE_BITS-1:0]    cal_base,
  input  logic [CAL_ENTRIES-1:0][7:0]              cal_slope,
  input  logic                                     host_select,
  input  logic [CAL_SEG_BITS-1:0]                  host_segment,
  output logic [FINE_BITS-1:0]                     entry_base,         // selected entry, also read by the host
  output logic [7:0]                               entry_slope,
  output logic                                     edge_run,
  output logic                                     edge_valid,
  output logic                                     edge_polarity,
  output logic                                     edge_gate,
  output logic [FINE_BITS-1:0]                     edge_fine
);

  logic [CAL_SEG_BITS-1:0] segment;
  logic                    select_valid;
  logic                    select_polarity;
  logic [CAL_OFS_BITS-1:0] select_offset;
  // verilator lint_off UNUSEDSIGNAL
  logic [CAL_OFS_BITS+7:0] slope_product;               // four fraction bits dropped
  // verilator lint_on UNUSEDSIGNAL
  logic [FINE_BITS:0]      slope_term;
  logic [FINE_BITS:0]      fine_sum;

  // SEGMENT SELECT
  // The host reads the table through the same multiplexer while the channel is idle.
  assign segment = host_select ? host_segment : port_code[7:CAL_OFS_BITS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= port_valid;
    end
  end

  always_ff @(posedge clk) begin
    entry_base <= cal_base[segment];
    entry_slope <= cal_slope[segment];
    select_offset <= port_code[CAL_OFS_BITS-1:0];
    select_polarity <= port_polarity;
  end

  // INTERPOLATION
  assign slope_product = entry_slope * select_offset;
  assign slope_term = (FINE_BITS+1)'(slope_product[CAL_OFS_BITS+7:4]);
  assign fine_sum = {1'b0, entry_base} + slope_term;

  // SLOT ALIGNMENT
  // Run and gate of slot k are in the boundary register two cycles after the
  // slot, which is this stage of the edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_run <= 1'b0;
      edge_valid <= 1'b0;
      edge_gate <= 1'b0;
    end else begin
      edge_run <= slot_run;
      edge_valid <= select_valid & slot_run;
      edge_gate <= slot_gate;
    end
  end

  always_ff @(posedge clk) begin
    edge_polarity <= select_polarity;
    edge_fine <= fine_sum[FINE_BITS] ? '1 : fine_sum[FINE_BITS-1:0];
  end

endmodule
