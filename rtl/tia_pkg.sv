// Shared sizes of the Tabor-TIA channel and top.
package tia_pkg;

  // CALIBRATION TABLE
  localparam int CAL_ENTRIES = 64;                      // power of two, 32 to 128
  localparam int CAL_SEG_BITS = $clog2(CAL_ENTRIES);
  localparam int CAL_OFS_BITS = 8 - CAL_SEG_BITS;

  // DATAPATH WIDTHS
  localparam int FINE_BITS = 10;                        // corrected fine time, 1024 per clock period
  localparam int TS_BITS = 40;
  localparam int TIE_BITS = 18;
  localparam int FRAC_BITS = 8;                         // NCO fraction bits

  // MEMORIES
  localparam int HIST_WORDS = 512;
  localparam int PAT_WORDS = 256;

  // REGISTER BUS
  localparam int REG_ADDR_BITS = 11;                    // word address inside a channel window

  // SCAN
  localparam int SCAN_CHAINS = 8;                       // chains in each channel partition
  localparam int TOP_SCAN_CHAINS = 3;                   // chains of the top's own flops
  localparam int SCAN_PORTS = 4 * SCAN_CHAINS + TOP_SCAN_CHAINS;

endpackage
