// Histogram memory, a two-port SRAM read on port A and written on port B.
module tia_sram_512x32 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        read_enable,
  input  logic [8:0]  read_addr,
  output logic [31:0] read_data,
  input  logic        write_enable,
  input  logic [8:0]  write_addr,
  input  logic [31:0] write_data,
  input  logic        bist_en,
  input  logic        bist_men_a,
  input  logic        bist_men_b,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic        bist_data,
  output logic [31:0] bist_read_data_b
);

  // TEST MODE HOLD
  // The enables are forced low after the last flop in test mode. BIST_EN
  // selects the BIST controls inside the macro, so holding MEN alone is not enough.
  logic a_men;
  logic b_men;
  logic bist_select;
  logic a_bist_men;
  logic b_bist_men;

  assign a_men = read_enable & ~test_mode;
  assign b_men = write_enable & ~test_mode;
  assign bist_select = bist_en & ~test_mode;
  assign a_bist_men = bist_men_a & ~test_mode;
  assign b_bist_men = bist_men_b & ~test_mode;

  // MACRO
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_men),
    .A_WEN       (1'b0),
    .A_REN       (1'b1),
    .A_ADDR      (read_addr),
    .A_DIN       (32'd0),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_select),
    .A_BIST_MEN  (a_bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  ({32{bist_data}}),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (b_men),
    .B_WEN       (1'b1),
    .B_REN       (1'b0),
    .B_ADDR      (write_addr),
    .B_DIN       (write_data),
    .B_DLY       (1'b1),
    .B_DOUT      (bist_read_data_b),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_select),
    .B_BIST_MEN  (b_bist_men),
    .B_BIST_WEN  (bist_wen),
    .B_BIST_REN  (bist_ren),
    .B_BIST_ADDR (bist_addr),
    .B_BIST_DIN  ({32{bist_data}}),
    .B_BIST_BM   ({32{1'b1}})
  );

endmodule
