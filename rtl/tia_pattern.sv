// Pattern sums and counts update, one read-modify-write per cycle with forwarding.
module tia_pattern
  import tia_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      update_valid,
  input  logic [PAT_ADDR_BITS-1:0]  update_index,
  input  logic [TIE_BITS-1:0]       update_tie,
  input  logic                      host_read,
  input  logic                      host_sum_write,
  input  logic                      host_count_write,
  input  logic [PAT_ADDR_BITS-1:0]  host_addr,
  input  logic [31:0]               host_data,
  input  logic                      sweep_valid,
  input  logic [HIST_ADDR_BITS-1:0] sweep_addr,              // runs over the histogram depth
  output logic                      ram_read_enable,
  output logic [PAT_ADDR_BITS-1:0]  ram_read_addr,
  input  logic [31:0]               ram_sum_read_data,
  input  logic [COUNT_BITS-1:0]     ram_count_read_data,
  output logic                      ram_sum_write_enable,
  output logic                      ram_count_write_enable,
  output logic [PAT_ADDR_BITS-1:0]  ram_write_addr,
  output logic [31:0]               ram_sum_write_data,
  output logic [COUNT_BITS-1:0]     ram_count_write_data,
  output logic [31:0]               sum_read_data,           // port A data registers
  output logic [COUNT_BITS-1:0]     count_read_data,
  output logic                      saturated
);

  logic                     fetch_valid;
  logic                     add_valid;
  logic                     write_valid;
  logic                     older_valid;
  logic [PAT_ADDR_BITS-1:0] fetch_index;
  logic [PAT_ADDR_BITS-1:0] add_index;
  logic [PAT_ADDR_BITS-1:0] write_index;
  logic [PAT_ADDR_BITS-1:0] older_index;
  logic [TIE_BITS-1:0]      fetch_tie;
  logic [TIE_BITS-1:0]      add_tie;
  logic [31:0]              write_sum;
  logic [31:0]              older_sum;
  logic [31:0]              oldest_sum;
  logic [COUNT_BITS-1:0]    write_count;
  logic [COUNT_BITS-1:0]    older_count;
  logic [COUNT_BITS-1:0]    oldest_count;
  logic                     hit_write;
  logic                     hit_older;
  logic                     hit_oldest;
  logic [31:0]              base_sum;
  logic [COUNT_BITS-1:0]    base_count;
  logic                     full;
  logic [31:0]              tie_word;
  logic [31:0]              next_sum;
  logic [COUNT_BITS-1:0]    next_count;
  logic                     sweep_write;

  // READ REQUEST
  assign ram_read_enable = update_valid | host_read;
  assign ram_read_addr = host_read ? host_addr : update_index;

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
  always_ff @(posedge clk) begin
    sum_read_data <= ram_sum_read_data;
    count_read_data <= ram_count_read_data;
    fetch_index <= update_index;
    add_index <= fetch_index;
    write_index <= add_index;
    older_index <= write_index;
    fetch_tie <= update_tie;
    add_tie <= fetch_tie;
    write_sum <= next_sum;
    older_sum <= write_sum;
    oldest_sum <= older_sum;
    write_count <= next_count;
    older_count <= write_count;
    oldest_count <= older_count;
  end

  // FORWARDING MATCH
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_write <= 1'b0;
      hit_older <= 1'b0;
      hit_oldest <= 1'b0;
    end else begin
      hit_write <= add_valid & (add_index == fetch_index);
      hit_older <= write_valid & (write_index == fetch_index);
      hit_oldest <= older_valid & (older_index == fetch_index);
    end
  end

  // ADD
  always_comb begin
    if (hit_write) begin
      base_sum = write_sum;
      base_count = write_count;
    end else if (hit_older) begin
      base_sum = older_sum;
      base_count = older_count;
    end else if (hit_oldest) begin
      base_sum = oldest_sum;
      base_count = oldest_count;
    end else begin
      base_sum = sum_read_data;
      base_count = count_read_data;
    end
  end

  // A saturated count freezes its sum as well.
  assign full = &base_count;
  assign tie_word = {{(32 - TIE_BITS){add_tie[TIE_BITS-1]}}, add_tie};
  assign next_sum = full ? base_sum : base_sum + tie_word;
  assign next_count = full ? base_count : base_count + 1'b1;
  assign saturated = add_valid & full;

  // WRITE PORT
  assign sweep_write = sweep_valid & ~sweep_addr[PAT_ADDR_BITS];
  assign ram_sum_write_enable = write_valid | host_sum_write | sweep_write;
  assign ram_count_write_enable = write_valid | host_count_write | sweep_write;
  assign ram_write_addr = sweep_valid ? sweep_addr[PAT_ADDR_BITS-1:0] : (host_sum_write | host_count_write ? host_addr : write_index);
  assign ram_sum_write_data = sweep_valid ? 32'd0 : (host_sum_write ? host_data : write_sum);
  assign ram_count_write_data = sweep_valid ? '0 : (host_count_write ? host_data[COUNT_BITS-1:0] : write_count);

endmodule
