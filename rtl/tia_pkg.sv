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
  localparam int HIST_ADDR_BITS = $clog2(HIST_WORDS);
  localparam int PAT_ADDR_BITS = $clog2(PAT_WORDS);
  localparam int COUNT_BITS = 16;                       // pattern count word

  // CHANNEL PLL
  localparam int COARSE_BITS = TS_BITS - FINE_BITS;     // time base bits inside a timestamp
  localparam int PHASE_BITS = 48;                       // NCO phase, FRAC_BITS fraction bits
  localparam int UI_BITS = 24;
  localparam int EDGE_INDEX_BITS = 16;
  localparam int GAIN_BITS = 8;
  localparam int GAIN_SHIFT_BITS = 4;
  localparam int PRODUCT_BITS = TIE_BITS + GAIN_BITS;   // TIE times a gain, signed
  localparam int SLOT_PHASE = 1 << (FINE_BITS + FRAC_BITS);  // one clock period in phase units

  // REGISTER BUS
  localparam int REG_ADDR_BITS = 11;                    // word address inside a channel window

  // SCAN
  localparam int SCAN_CHAINS = 8;                       // chains in each channel partition
  localparam int TOP_SCAN_CHAINS = 3;                   // chains of the top's own flops
  localparam int SCAN_PORTS = 4 * SCAN_CHAINS + TOP_SCAN_CHAINS;

  // TOP
  localparam int TIME_BITS = 40;                        // coarse time base
  localparam int HOST_ADDR_BITS = 16;                   // AHB word address, haddr[17:2]
  localparam int BIST_ADDR_BITS = $clog2(HIST_WORDS);

endpackage
