// TIE histogram update, one read-modify-write per cycle with forwarding.
module tia_hist
  import tia_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      update_valid,
  input  logic [HIST_ADDR_BITS-1:0] update_bin,
  input  logic                      host_read,
  input  logic                      host_write,
  input  logic [HIST_ADDR_BITS-1:0] host_addr,
  input  logic [31:0]               host_data,
  input  logic                      sweep_valid,
  input  logic [HIST_ADDR_BITS-1:0] sweep_addr,
  output logic                      ram_read_enable,
  output logic [HIST_ADDR_BITS-1:0] ram_read_addr,
  input  logic [31:0]               ram_read_data,
  output logic                      ram_write_enable,
  output logic [HIST_ADDR_BITS-1:0] ram_write_addr,
  output logic [31:0]               ram_write_data,
  output logic [31:0]               read_data,            // port A data register
  output logic                      saturated
);

  logic                      fetch_valid;
  logic                      add_valid;
  logic                      write_valid;
  logic                      older_valid;
  logic [HIST_ADDR_BITS-1:0] fetch_bin;
  logic [HIST_ADDR_BITS-1:0] add_bin;
  logic [HIST_ADDR_BITS-1:0] write_bin;
  logic [HIST_ADDR_BITS-1:0] older_bin;
  logic [31:0]               write_count;
  logic [31:0]               older_count;
  logic [31:0]               oldest_count;
  logic                      hit_write;
  logic                      hit_older;
  logic                      hit_oldest;
  logic [31:0]               base_count;
  logic                      full;
  logic [31:0]               next_count;

  // READ REQUEST
  assign ram_read_enable = update_valid | host_read;
  assign ram_read_addr = host_read ? host_addr : update_bin;

  // PIPELINE VALIDS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      add_valid <= 1'b0;
      write_valid <= 1'b0;
      older_valid <= 1'b0;
    end else begin
      fetch_valid <= update_valid;
      add_valid <= fetch_valid;
      write_valid <= add_valid;
      older_valid <= write_valid;
    end
  end

  // PIPELINE DATA
  // The data register takes DOUT with no logic in front, because the macro
  // clock-to-output time leaves no room for a gate on this path.
  always_ff @(posedge clk) begin
    read_data <= ram_read_data;
    fetch_bin <= update_bin;
    add_bin <= fetch_bin;
    write_bin <= add_bin;
    older_bin <= write_bin;
    write_count <= next_count;
    older_count <= write_count;
    oldest_count <= older_count;
  end

  // FORWARDING MATCH
  // Updates one, two and three cycles ahead are not in the word that the
  // SRAM returns. The one three ahead is written in the same cycle as the
  // read, so that read data is never used.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_write <= 1'b0;
      hit_older <= 1'b0;
      hit_oldest <= 1'b0;
    end else begin
      hit_write <= add_valid & (add_bin == fetch_bin);
      hit_older <= write_valid & (write_bin == fetch_bin);
      hit_oldest <= older_valid & (older_bin == fetch_bin);
    end
  end

  // ADD
  always_comb begin
    if (hit_write) begin
      base_count = write_count;
    end else if (hit_older) begin
      base_count = older_count;
    end else if (hit_oldest) begin
      base_count = oldest_count;
    end else begin
      base_count = read_data;
    end
  end

  assign full = &base_count;
  assign next_count = full ? base_count : base_count + 32'd1;
  assign saturated = add_valid & full;

  // WRITE PORT
  // Host writes and the clear sweep come only while no edge is in flight.
  assign ram_write_enable = write_valid | host_write | sweep_valid;
  assign ram_write_addr = sweep_valid ? sweep_addr : (host_write ? host_addr : write_bin);
  assign ram_write_data = sweep_valid ? 32'd0 : (host_write ? host_data : write_count);

endmodule
