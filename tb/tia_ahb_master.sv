// Task-based AHB-Lite master for the Tabor-TIA testbench.
module tia_ahb_master (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [31:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic        hmastlock,
  output logic [31:0] hwdata,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] BUSY = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;

  localparam int QUEUE_DEPTH = 64;
  localparam int WAIT_LIMIT = 400;                      // hclk cycles of wait states before giving up

  // RESPONSE CODES
  localparam int RESP_OKAY = 0;
  localparam int RESP_ERROR = 1;
  localparam int RESP_ABORTED = 2;                      // hresetn fell before the data phase ended

  // QUEUE OF TRANSFERS
  logic        queue_write [QUEUE_DEPTH];
  logic [31:0] queue_addr [QUEUE_DEPTH];
  logic [31:0] queue_wdata [QUEUE_DEPTH];
  logic [2:0]  queue_size [QUEUE_DEPTH];
  logic [31:0] queue_rdata [QUEUE_DEPTH];
  int          queue_resp [QUEUE_DEPTH];
  int          queue_count = 0;

  int protocol_errors = 0;

  initial begin
    hsel = 1'b1;
    haddr = 32'h0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = 3'd2;
    hburst = 3'd0;
    hprot = 4'b0011;
    hmastlock = 1'b0;
    hwdata = 32'h0;
  end

  task automatic protocol_error(input string text);
    protocol_errors++;
    $display("%t ERROR ahb: %s", $realtime, text);
  endtask

  task automatic push(input logic write, input logic [31:0] addr, input logic [31:0] wdata, input logic [2:0] size);
    if (queue_count >= QUEUE_DEPTH) begin
      protocol_error("transfer queue overflow");
      return;
    end
    queue_write[queue_count] = write;
    queue_addr[queue_count] = addr;
    queue_wdata[queue_count] = wdata;
    queue_size[queue_count] = size;
    queue_rdata[queue_count] = 32'h0;
    queue_resp[queue_count] = RESP_ABORTED;
    queue_count++;
  endtask

  task automatic drive_idle();
    htrans = IDLE;
    hwrite = 1'b0;
    hwdata = 32'h0;
  endtask

  // PIPELINED TRANSFERS
  // Inputs change and outputs are sampled at the falling edge of hclk, half a cycle away from
  // the slave's rising edge. The address of the next transfer sits on the bus during the data
  // phase of the one before, as AHB-Lite allows. A fall of hresetn ends the queue at once, as in
  // a master with an asynchronous reset, so that a pulse between two falling edges is not missed.
  task automatic run();
    int next_issue = 0;
    int address_slot = -1;
    int data_slot = -1;
    int stall = 0;
    logic ready_before = 1'b1;
    logic error_first = 1'b0;
    logic ready_now;

    forever begin
      @(negedge hclk or negedge hresetn);

      if (!hresetn) begin
        drive_idle();
        return;
      end

      if (ready_before) begin
        data_slot = address_slot;
        address_slot = -1;
        if (next_issue < queue_count) begin
          address_slot = next_issue;
          next_issue++;
        end
        stall = 0;
      end

      if (address_slot >= 0) begin
        htrans = NONSEQ;
        haddr = queue_addr[address_slot];
        hwrite = queue_write[address_slot];
        hsize = queue_size[address_slot];
      end else begin
        htrans = IDLE;
        hwrite = 1'b0;
      end
      if (data_slot >= 0 && queue_write[data_slot])
        hwdata = queue_wdata[data_slot];
      else
        hwdata = 32'h0;

      ready_now = hreadyout;
      if (data_slot >= 0) begin
        if (ready_now) begin
          if (hresp) begin
            if (!error_first)
              protocol_error($sformatf("ERROR without its first cycle at 0x%08h", queue_addr[data_slot]));
            if (!queue_write[data_slot] && hrdata != 32'h0)
              protocol_error($sformatf("read data 0x%08h with ERROR at 0x%08h", hrdata, queue_addr[data_slot]));
            queue_resp[data_slot] = RESP_ERROR;
          end else begin
            if (error_first)
              protocol_error($sformatf("ERROR first cycle not followed by ERROR at 0x%08h", queue_addr[data_slot]));
            queue_resp[data_slot] = RESP_OKAY;
          end
          queue_rdata[data_slot] = hrdata;
          error_first = 1'b0;
        end else begin
          if (error_first)
            protocol_error($sformatf("ERROR response longer than two cycles at 0x%08h", queue_addr[data_slot]));
          error_first = hresp;
          stall++;
          if (stall > WAIT_LIMIT) begin
            protocol_error($sformatf("no response after %0d cycles at 0x%08h", stall, queue_addr[data_slot]));
            drive_idle();
            return;
          end
        end
      end else begin
        if (!ready_now || hresp)
          protocol_error("IDLE cycle without a zero-wait OKAY");
      end
      ready_before = ready_now;

      if (ready_now && address_slot < 0 && next_issue >= queue_count) begin
        drive_idle();
        return;
      end
    end
  endtask

  // TRANSFER SERVICE
  // One process runs every queue, so the bench's many call sites stay small.
  logic busy = 1'b0;

  initial begin
    forever begin
      wait (busy);
      run();
      busy = 1'b0;
    end
  end

  task automatic execute();
    busy = 1'b1;
    wait (!busy);
  endtask

  // SINGLE TRANSFERS
  task automatic write(input logic [31:0] addr, input logic [31:0] data, output int resp);
    queue_count = 0;
    push(1'b1, addr, data, 3'd2);
    execute();
    resp = queue_resp[0];
  endtask

  task automatic read(input logic [31:0] addr, output logic [31:0] data, output int resp);
    queue_count = 0;
    push(1'b0, addr, 32'h0, 3'd2);
    execute();
    data = queue_rdata[0];
    resp = queue_resp[0];
  endtask

  task automatic sized(input logic write, input logic [31:0] addr, input logic [31:0] data, input logic [2:0] size, output int resp);
    queue_count = 0;
    push(write, addr, data, size);
    execute();
    resp = queue_resp[0];
  endtask

  // IDLE AND BUSY
  // Presents one IDLE or BUSY cycle and checks the zero-wait OKAY in the cycle after.
  task automatic idle_transfer(input logic busy_beat, input logic [31:0] addr, output logic good);
    @(negedge hclk);
    htrans = busy_beat ? BUSY : IDLE;
    haddr = addr;
    hwrite = 1'b1;
    hsize = 3'd2;
    good = hreadyout && !hresp;
    @(negedge hclk);
    drive_idle();
    good = good && hreadyout && !hresp;
  endtask

  task automatic cycles(input int count);
    repeat (count) @(negedge hclk);
  endtask

endmodule
