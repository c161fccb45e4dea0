proc fail {message} {
  puts "FAIL $::check: $message"
  exit 1
}

foreach name {DESIGN CORNER NETLIST SPEF FLOW_HOME PDK_ROOT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set design $::env(DESIGN)
set corner $::env(CORNER)

# KIT VIEWS OF THE CORNER
# One corner a session, since a generated clock's latency mixes corners when several are loaded.
# The SRAMs' fast view is characterised at -55 C, the cells' at -40 C.
set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
switch $corner {
  slow {
    set cell_view slow_1p08V_125C
    set sram_view slow_1p08V_125C
  }
  typ {
    set cell_view typ_1p20V_25C
    set sram_view typ_1p20V_25C
  }
  fast {
    set cell_view fast_1p32V_m40C
    set sram_view fast_1p32V_m55C
  }
  default {
    fail "unknown corner $corner"
  }
}
set srams {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}

# ABSTRACTS
# The LEF masters let the port references tell macros from registers, as in sign-off, where the
# partitions and SRAMs are no sinks of the top's tree.
set lefs [list $kit/lef/sg13g2_tech.lef $kit/lef/sg13g2_stdcell.lef]
foreach sram $srams {
  lappend lefs $sram_views/lef/$sram.lef
}
set libraries [list $kit/lib/sg13g2_stdcell_$cell_view.lib]
foreach sram $srams {
  lappend libraries $sram_views/lib/${sram}_$sram_view.lib
}

# A level that places a hardened block reads its LEF and its Liberty view of this corner.
if {[info exists ::env(BLOCK_LEF)]} {
  lappend lefs $::env(BLOCK_LEF)
  lappend libraries $::env(BLOCK_LIB)
}
foreach file [concat $lefs $libraries [list $::env(NETLIST) $::env(SPEF)]] {
  if {![file exists $file]} {
    fail "$file not found"
  }
}
foreach lef $lefs {
  read_lef $lef
}
foreach library $libraries {
  read_liberty $library
}

# NETLIST AND PARASITICS
read_verilog $::env(NETLIST)
link_design $design
read_spef $::env(SPEF)
