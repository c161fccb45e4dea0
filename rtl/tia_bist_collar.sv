// Memory BIST collar that drives the BIST ports of the SRAMs and compares their read data.
module tia_bist_collar
  import tia_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      bist_en,
  input  logic                      bist_port_b,
  input  logic                      bist_men,
  input  logic                      bist_wen,
  input  logic                      bist_ren,
  input  logic [HIST_ADDR_BITS-1:0] bist_addr,
  input  logic                      bist_data,
  input  logic                      bist_check,
  input  logic                      bist_clear,
  output logic [2:0]                bist_fail,
  output logic                      ram_bist_en,
  output logic                      hist_men_a,
  output logic                      hist_men_b,
  output logic                      pattern_men_a,
  output logic                      pattern_men_b,
  output logic                      ram_bist_wen,
  output logic                      ram_bist_ren,
  output logic [HIST_ADDR_BITS-1:0] ram_bist_addr,
  output logic                      ram_bist_data,
  input  logic [31:0]               hist_data_a,
  input  logic [31:0]               sum_data_a,
  input  logic [COUNT_BITS-1:0]     count_data_a,
  input  logic [31:0]               hist_dout_b,
  input  logic [31:0]               sum_dout_b,
  input  logic [COUNT_BITS-1:0]     count_dout_b
);

  logic                  port_b;
  logic                  memory_enable;
  logic                  check;
  logic                  clear;
  logic                  pattern_range;
  logic                  read_check;
  logic                  read_data;
  logic                  read_port_b;
  logic                  read_pattern;
  logic                  compare_check;
  logic                  compare_data;
  logic                  compare_port_b;
  logic                  compare_pattern;
  logic [31:0]           hist_data_b;
  logic [31:0]           sum_data_b;
  logic [COUNT_BITS-1:0] count_data_b;
  logic [31:0]           hist_word;
  logic [31:0]           sum_word;
  logic [COUNT_BITS-1:0] count_word;
  logic                  hist_mismatch;
  logic                  sum_mismatch;
  logic                  count_mismatch;

  // BOUNDARY REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_bist_en <= 1'b0;
      port_b <= 1'b0;
      memory_enable <= 1'b0;
      ram_bist_wen <= 1'b0;
      ram_bist_ren <= 1'b0;
      ram_bist_addr <= '0;
      ram_bist_data <= 1'b0;
      check <= 1'b0;
      clear <= 1'b0;
    end else begin
      ram_bist_en <= bist_en;
      port_b <= bist_port_b;
      memory_enable <= bist_men;
      ram_bist_wen <= bist_wen;
      ram_bist_ren <= bist_ren;
      ram_bist_addr <= bist_addr;
      ram_bist_data <= bist_data;
      check <= bist_check;
      clear <= bist_clear;
    end
  end

  // PORT ENABLES
  // BIST_EN stays high on both ports for the whole test, and the idle port
  // keeps its BIST_MEN low. The 256-word memories sit out the upper half.
  assign pattern_range = ~ram_bist_addr[HIST_ADDR_BITS-1];
  assign hist_men_a = memory_enable & ~port_b;
  assign hist_men_b = memory_enable & port_b;
  assign pattern_men_a = hist_men_a & pattern_range;
  assign pattern_men_b = hist_men_b & pattern_range;

  // PORT B DATA REGISTERS
  always_ff @(posedge clk) begin
    hist_data_b <= hist_dout_b;
    sum_data_b <= sum_dout_b;
    count_data_b <= count_dout_b;
  end

  // COMPARE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_check <= 1'b0;
      read_data <= 1'b0;
      read_port_b <= 1'b0;
      read_pattern <= 1'b0;
      compare_check <= 1'b0;
      compare_data <= 1'b0;
      compare_port_b <= 1'b0;
      compare_pattern <= 1'b0;
    end else begin
      read_check <= check;
      read_data <= ram_bist_data;
      read_port_b <= port_b;
      read_pattern <= pattern_range;
      compare_check <= read_check;
      compare_data <= read_data;
      compare_port_b <= read_port_b;
      compare_pattern <= read_pattern;
    end
  end

  assign hist_word = compare_port_b ? hist_data_b : hist_data_a;
  assign sum_word = compare_port_b ? sum_data_b : sum_data_a;
  assign count_word = compare_port_b ? count_data_b : count_data_a;
  assign hist_mismatch = hist_word != {32{compare_data}};
  assign sum_mismatch = sum_word != {32{compare_data}};
  assign count_mismatch = count_word != {COUNT_BITS{compare_data}};

  // FAIL FLAGS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= '0;
    end else if (clear) begin
      bist_fail <= '0;
    end else begin
      bist_fail[0] <= bist_fail[0] | (compare_check & hist_mismatch);
      bist_fail[1] <= bist_fail[1] | (compare_check & compare_pattern & sum_mismatch);
      bist_fail[2] <= bist_fail[2] | (compare_check & compare_pattern & count_mismatch);
    end
  end

endmodule
