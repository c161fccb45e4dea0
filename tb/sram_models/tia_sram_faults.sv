// Two-port SRAM model for simulation, the PDK's behavioural core with one cell fault that a plusarg can inject.
module tia_sram_faults #(
  parameter int DATA_BITS = 32,
  parameter int ADDR_BITS = 9
) (
  input  logic                 A_CLK,
  input  logic                 A_MEN,
  input  logic                 A_WEN,
  input  logic                 A_REN,
  input  logic [ADDR_BITS-1:0] A_ADDR,
  input  logic [DATA_BITS-1:0] A_DIN,
  input  logic                 A_DLY,
  output logic [DATA_BITS-1:0] A_DOUT,
  input  logic [DATA_BITS-1:0] A_BM,
  input  logic                 A_BIST_CLK,
  input  logic                 A_BIST_EN,
  input  logic                 A_BIST_MEN,
  input  logic                 A_BIST_WEN,
  input  logic                 A_BIST_REN,
  input  logic [ADDR_BITS-1:0] A_BIST_ADDR,
  input  logic [DATA_BITS-1:0] A_BIST_DIN,
  input  logic [DATA_BITS-1:0] A_BIST_BM,
  input  logic                 B_CLK,
  input  logic                 B_MEN,
  input  logic                 B_WEN,
  input  logic                 B_REN,
  input  logic [ADDR_BITS-1:0] B_ADDR,
  input  logic [DATA_BITS-1:0] B_DIN,
  input  logic                 B_DLY,
  output logic [DATA_BITS-1:0] B_DOUT,
  input  logic [DATA_BITS-1:0] B_BM,
  input  logic                 B_BIST_CLK,
  input  logic                 B_BIST_EN,
  input  logic                 B_BIST_MEN,
  input  logic                 B_BIST_WEN,
  input  logic                 B_BIST_REN,
  input  logic [ADDR_BITS-1:0] B_BIST_ADDR,
  input  logic [DATA_BITS-1:0] B_BIST_DIN,
  input  logic [DATA_BITS-1:0] B_BIST_BM
);

  // FAULT KINDS
  typedef enum int {
    NONE,
    STUCK_0,       // cell reads 0 on both ports, whatever is written
    STUCK_1,
    READ_A,        // port A reads the cell inverted
    READ_B,
    WRITE_A,       // a write through port A leaves the cell as it was
    WRITE_B,
    DISTURB        // a plain read flips the cell and returns the flipped value
  } fault_kind_t;

  fault_kind_t          kind = NONE;
  logic [ADDR_BITS-1:0] fault_address = '0;
  int                   fault_bit = 0;

  // PDK CORE
  logic [DATA_BITS-1:0] core_a_dout;
  logic [DATA_BITS-1:0] core_b_dout;

  SRAM_2P_behavioral_bm_bist #(
    .P_DATA_WIDTH (DATA_BITS),
    .P_ADDR_WIDTH (ADDR_BITS)
  ) i_SRAM_2P_behavioral_bm_bist (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DLY       (A_DLY),
    .A_DIN       (A_DIN),
    .A_DOUT      (core_a_dout),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM),
    .B_CLK       (B_CLK),
    .B_MEN       (B_MEN),
    .B_WEN       (B_WEN),
    .B_REN       (B_REN),
    .B_ADDR      (B_ADDR),
    .B_DLY       (B_DLY),
    .B_DIN       (B_DIN),
    .B_DOUT      (core_b_dout),
    .B_BM        (B_BM),
    .B_BIST_CLK  (B_BIST_CLK),
    .B_BIST_EN   (B_BIST_EN),
    .B_BIST_MEN  (B_BIST_MEN),
    .B_BIST_WEN  (B_BIST_WEN),
    .B_BIST_REN  (B_BIST_REN),
    .B_BIST_ADDR (B_BIST_ADDR),
    .B_BIST_DIN  (B_BIST_DIN),
    .B_BIST_BM   (B_BIST_BM)
  );

  // FAULT SELECTION
  // +sram_faultN=PATH,KIND,ADDRESS,BIT for N from 0 to 11. PATH is matched against the
  // instance path, for example u_channel3.u_hist_ram.
  function automatic fault_kind_t kind_of(input string name);
    case (name)
      "stuck0": return STUCK_0;
      "stuck1": return STUCK_1;
      "read_a": return READ_A;
      "read_b": return READ_B;
      "write_a": return WRITE_A;
      "write_b": return WRITE_B;
      "disturb": return DISTURB;
      default: return NONE;
    endcase
  endfunction

  function automatic logic holds(input string whole, input string part);
    for (int i = 0; i + part.len() <= whole.len(); i++)
      if (whole.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  string path;
  string text;
  string fields [4];
  int    count;

  initial begin
    path = $sformatf("%m.");
    for (int n = 0; n < 12; n++) begin
      if (!$value$plusargs($sformatf("sram_fault%0d=%%s", n), text))
        continue;
      count = 0;
      foreach (fields[i])
        fields[i] = "";
      for (int i = 0; i < text.len(); i++) begin
        if (text.getc(i) == ",")
          count++;
        else if (count < 4)
          fields[count] = {fields[count], text.substr(i, i)};
      end
      if (count != 3 || fields[0] == "" || !holds(path, {fields[0], "."}))
        continue;

      if (kind != NONE)
        $error("sram_fault%0d: %s already has a fault", n, path);
      kind = kind_of(fields[1]);
      fault_address = ADDR_BITS'(fields[2].atoi());
      fault_bit = fields[3].atoi();
      if (kind == NONE || fields[2].atoi() >= 2 ** ADDR_BITS || fault_bit < 0 || fault_bit >= DATA_BITS)
        $error("sram_fault%0d: cannot inject %s into %0d words of %0d bits", n, text, 2 ** ADDR_BITS, DATA_BITS);
      else
        $display("SRAM fault %s at word %0d bit %0d of %s", fields[1], fault_address, fault_bit, path.substr(0, path.len() - 2));
    end
  end

  // PORT SELECTION
  // The same choice between the functional and the BIST pins as the core makes.
  logic                 a_clock;
  logic                 a_enable;
  logic                 a_write;
  logic                 a_read;
  logic [ADDR_BITS-1:0] a_address;
  logic [DATA_BITS-1:0] a_data;
  logic [DATA_BITS-1:0] a_mask;
  logic                 b_clock;
  logic                 b_enable;
  logic                 b_write;
  logic                 b_read;
  logic [ADDR_BITS-1:0] b_address;
  logic [DATA_BITS-1:0] b_data;
  logic [DATA_BITS-1:0] b_mask;

  assign a_clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  assign a_enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  assign a_write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  assign a_read = A_BIST_EN ? A_BIST_REN : A_REN;
  assign a_address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  assign a_data = A_BIST_EN ? A_BIST_DIN : A_DIN;
  assign a_mask = A_BIST_EN ? A_BIST_BM : A_BM;

  assign b_clock = B_BIST_EN ? B_BIST_CLK : B_CLK;
  assign b_enable = B_BIST_EN ? B_BIST_MEN : B_MEN;
  assign b_write = B_BIST_EN ? B_BIST_WEN : B_WEN;
  assign b_read = B_BIST_EN ? B_BIST_REN : B_REN;
  assign b_address = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  assign b_data = B_BIST_EN ? B_BIST_DIN : B_DIN;
  assign b_mask = B_BIST_EN ? B_BIST_BM : B_BM;

  // FAULTY CELL
  // The model keeps the true value of the faulty bit itself and replaces that bit in every word
  // that a port reads from the faulty address. As in the core, a read in the cycle of a write
  // on the same port returns the word as written into the array. A port assigns the cell only
  // when it changes it, so that a failed write on one port cannot undo a write on the other.
  logic stored = 1'b0;                                  // true value of the faulty cell
  logic a_hit = 1'b0;                                   // A_DOUT holds the faulty word
  logic a_value = 1'b0;
  logic b_hit = 1'b0;
  logic b_value = 1'b0;

  function automatic logic next_cell(input logic write, input logic [DATA_BITS-1:0] data, input logic [DATA_BITS-1:0] mask,
                                     input fault_kind_t broken_write);
    logic value;
    value = stored;
    if (write && mask[fault_bit] && kind != broken_write)
      value = data[fault_bit];
    if (!write && kind == DISTURB)
      value = ~stored;
    if (kind == STUCK_0)
      value = 1'b0;
    if (kind == STUCK_1)
      value = 1'b1;
    return value;
  endfunction

  always @(posedge a_clock) begin
    if (kind != NONE && a_enable && (a_write || a_read)) begin
      logic value;
      value = next_cell(a_write, a_data, a_mask, WRITE_A);
      if (a_address == fault_address && value != stored)
        stored <= value;
      if (a_read) begin
        a_hit <= a_address == fault_address;
        a_value <= kind == READ_A ? ~value : value;
      end
    end
  end

  always @(posedge b_clock) begin
    if (kind != NONE && b_enable && (b_write || b_read)) begin
      logic value;
      value = next_cell(b_write, b_data, b_mask, WRITE_B);
      if (b_address == fault_address && value != stored)
        stored <= value;
      if (b_read) begin
        b_hit <= b_address == fault_address;
        b_value <= kind == READ_B ? ~value : value;
      end
    end
  end

  // READ DATA
  always_comb begin
    A_DOUT = core_a_dout;
    if (kind != NONE && a_hit)
      A_DOUT[fault_bit] = a_value;
  end

  always_comb begin
    B_DOUT = core_b_dout;
    if (kind != NONE && b_hit)
      B_DOUT[fault_bit] = b_value;
  end

endmodule
