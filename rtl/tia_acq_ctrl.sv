// Acquisition inputs of the channel and the sweep that clears its memories.
module tia_acq_ctrl
  import tia_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [COARSE_BITS-1:0]    tb_time,
  input  logic                      acq_run,
  input  logic                      acq_gate,
  input  logic                      acq_clear,
  output logic                      acq_busy,
  output logic [COARSE_BITS-1:0]    slot_time,            // t(c-2) in cycle c
  output logic                      slot_run,             // slot of slot_time
  output logic                      slot_gate,
  output logic                      clear,
  output logic                      sweep_valid,
  output logic [HIST_ADDR_BITS-1:0] sweep_addr
);

  logic sweep_last;

  // BOUNDARY REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_time <= '0;
      slot_run <= 1'b0;
      slot_gate <= 1'b0;
      clear <= 1'b0;
    end else begin
      slot_time <= tb_time;
      slot_run <= acq_run;
      slot_gate <= acq_gate;
      clear <= acq_clear;
    end
  end

  // CLEAR SWEEP
  assign sweep_last = &sweep_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_valid <= 1'b0;
      sweep_addr <= '0;
      acq_busy <= 1'b0;
    end else begin
      if (clear) begin
        sweep_valid <= 1'b1;
        sweep_addr <= '0;
      end else if (sweep_valid) begin
        sweep_valid <= ~sweep_last;
        sweep_addr <= sweep_addr + 1'b1;
      end
      acq_busy <= clear | (sweep_valid & ~sweep_last);
    end
  end

endmodule
