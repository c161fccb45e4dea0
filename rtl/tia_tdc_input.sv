// Port register for the TDC edge inputs.
module tia_tdc_input (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       tdc_valid,
  input  logic       tdc_edge,
  input  logic [7:0] tdc_code,
  output logic       edge_valid,
  output logic       edge_polarity,
  output logic [7:0] edge_code
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_valid <= 1'b0;
    end else begin
      edge_valid <= tdc_valid;
    end
  end

  always_ff @(posedge clk) begin
    edge_polarity <= tdc_edge;
    edge_code <= tdc_code;
  end

endmodule
