// Top-side boundary registers of one channel partition.
module tia_boundary
  import tia_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // FROM THE TOP UNITS
  input  logic [TIME_BITS-1:0]      time_count,
  input  logic                      run,
  input  logic                      gate,
  input  logic                      clear,
  input  logic                      request,
  input  logic                      write,
  input  logic [REG_ADDR_BITS-1:0]  address,
  input  logic [31:0]               wdata,
  input  logic                      bist_en,
  input  logic                      bist_port_b,
  input  logic                      bist_men,
  input  logic                      bist_wen,
  input  logic                      bist_ren,
  input  logic [BIST_ADDR_BITS-1:0] bist_addr,
  input  logic                      bist_data,
  input  logic                      bist_check,
  input  logic                      bist_clear,
  output logic                      busy,
  output logic                      ack,
  output logic                      error,
  output logic [31:0]               rdata,
  output logic [2:0]                fail,

  // PARTITION PINS
  output logic [TIME_BITS-1:0]      tb_time,
  output logic                      acq_run,
  output logic                      acq_gate,
  output logic                      acq_clear,
  input  logic                      acq_busy,
  output logic                      reg_req,
  output logic                      reg_write,
  output logic [REG_ADDR_BITS-1:0]  reg_addr,
  output logic [31:0]               reg_wdata,
  input  logic                      reg_ack,
  input  logic                      reg_err,
  input  logic [31:0]               reg_rdata,
  output logic                      bist_en_pin,
  output logic                      bist_port_b_pin,
  output logic                      bist_men_pin,
  output logic                      bist_wen_pin,
  output logic                      bist_ren_pin,
  output logic [BIST_ADDR_BITS-1:0] bist_addr_pin,
  output logic                      bist_data_pin,
  output logic                      bist_check_pin,
  output logic                      bist_clear_pin,
  input  logic [2:0]                bist_fail
);

  // TIME AND ACQUISITION
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tb_time <= '0;
      acq_run <= 1'b0;
      acq_gate <= 1'b0;
      acq_clear <= 1'b0;
      busy <= 1'b0;
    end else begin
      tb_time <= time_count;
      acq_run <= run;
      acq_gate <= gate;
      acq_clear <= clear;
      busy <= acq_busy;
    end
  end

  // REGISTER BUS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_req <= 1'b0;
      reg_write <= 1'b0;
      reg_addr <= '0;
      reg_wdata <= '0;
      ack <= 1'b0;
      error <= 1'b0;
      rdata <= '0;
    end else begin
      reg_req <= request;
      reg_write <= write;
      reg_addr <= address;
      reg_wdata <= wdata;
      ack <= reg_ack;
      error <= reg_err;
      rdata <= reg_rdata;
    end
  end

  // MEMORY BIST
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en_pin <= 1'b0;
      bist_port_b_pin <= 1'b0;
      bist_men_pin <= 1'b0;
      bist_wen_pin <= 1'b0;
      bist_ren_pin <= 1'b0;
      bist_addr_pin <= '0;
      bist_data_pin <= 1'b0;
      bist_check_pin <= 1'b0;
      bist_clear_pin <= 1'b0;
      fail <= '0;
    end else begin
      bist_en_pin <= bist_en;
      bist_port_b_pin <= bist_port_b;
      bist_men_pin <= bist_men;
      bist_wen_pin <= bist_wen;
      bist_ren_pin <= bist_ren;
      bist_addr_pin <= bist_addr;
      bist_data_pin <= bist_data;
      bist_check_pin <= bist_check;
      bist_clear_pin <= bist_clear;
      fail <= bist_fail;
    end
  end

endmodule
