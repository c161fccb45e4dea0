// March C- controller for the SRAMs of the four channels.
module tia_mbist
  import tia_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      start,
  output logic                      running,
  output logic                      done,               // held until the next start
  output logic                      finished,           // one-cycle pulse at the end
  output logic                      bist_en,
  output logic                      bist_port_b,
  output logic                      bist_men,
  output logic                      bist_wen,
  output logic                      bist_ren,
  output logic [BIST_ADDR_BITS-1:0] bist_addr,
  output logic                      bist_data,
  output logic                      bist_check,
  output logic                      bist_clear
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] CLEAR = 3'd1;
  localparam logic [2:0] ENABLE = 3'd2;
  localparam logic [2:0] MARCH = 3'd3;
  localparam logic [2:0] DISABLE = 3'd4;
  localparam logic [2:0] SETTLE = 3'd5;

  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [3:0] SETTLE_CYCLES = 4'd15;   // last read to a settled bist_fail

  logic [2:0]                step;
  logic [2:0]                element;
  logic [BIST_ADDR_BITS-1:0] address;
  logic                      second;              // second operation at this address
  logic [3:0]                count;
  logic                      pair;
  logic                      down;
  logic                      write;
  logic                      last_operation;
  logic                      last_address;

  // MARCH C- ELEMENTS
  // up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  assign pair = element != 3'd0 && element != LAST_ELEMENT;
  assign down = element == 3'd3 || element == 3'd4;
  assign write = element == 3'd0 || second;
  assign last_operation = !pair || second;
  assign last_address = &address;

  always_comb begin
    case (element)
      3'd1: bist_data = second;
      3'd2: bist_data = ~second;
      3'd3: bist_data = second;
      3'd4: bist_data = ~second;
      default: bist_data = 1'b0;
    endcase
  end

  // BIST BUS
  assign bist_men = step == MARCH;
  assign bist_wen = bist_men && write;
  assign bist_ren = bist_men && !write;
  assign bist_check = bist_ren;
  assign bist_addr = down ? ~address : address;
  assign bist_clear = step == CLEAR;
  assign running = step != IDLE;

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= IDLE;
      element <= '0;
      address <= '0;
      second <= 1'b0;
      count <= '0;
      bist_en <= 1'b0;
      bist_port_b <= 1'b0;
      done <= 1'b0;
      finished <= 1'b0;
    end else begin
      finished <= 1'b0;
      case (step)
        IDLE: begin
          if (start) begin
            step <= CLEAR;
            done <= 1'b0;
          end
        end
        CLEAR: begin
          step <= ENABLE;
          bist_en <= 1'b1;
        end
        ENABLE: begin
          step <= MARCH;
        end
        MARCH: begin
          second <= !last_operation;
          if (last_operation) begin
            address <= address + 1'b1;
          end
          if (last_operation && last_address) begin
            element <= element + 1'b1;
          end
          if (last_operation && last_address && element == LAST_ELEMENT) begin
            step <= DISABLE;
            element <= '0;
          end
        end
        DISABLE: begin
          if (!bist_port_b) begin
            step <= ENABLE;
            bist_port_b <= 1'b1;
          end else begin
            step <= SETTLE;
            bist_en <= 1'b0;
            bist_port_b <= 1'b0;
            count <= SETTLE_CYCLES;
          end
        end
        default: begin
          count <= count - 1'b1;
          if (count == '0) begin
            step <= IDLE;
            done <= 1'b1;
            finished <= 1'b1;
          end
        end
      endcase
    end
  end

endmodule
