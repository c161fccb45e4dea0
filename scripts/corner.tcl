# CORNER VIEWS
# One corner a session, since a generated clock's latency mixes corners when several are loaded.
# Sign-off reads the slow corner with maximum RC and the fast one with minimum RC, the
# extraction's capacitance scaled by 1.12 and 0.88, and the project's own timing does the same.
set kit_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
switch $corner {
  slow {
    set cell_view sg13g2_stdcell_slow_1p08V_125C
    set sram_view slow_1p08V_125C
    set capacitance_scale 1.12
  }
  typ {
    set cell_view sg13g2_stdcell_typ_1p20V_25C
    set sram_view typ_1p20V_25C
    set capacitance_scale 1.0
  }
  fast {
    # The SRAMs' fast view is characterised at -55 C, the cells' at -40 C.
    set cell_view sg13g2_stdcell_fast_1p32V_m40C
    set sram_view fast_1p32V_m55C
    set capacitance_scale 0.88
  }
  default {
    fail "unknown corner $corner"
  }
}
read_liberty $kit_lib/$cell_view.lib
foreach sram {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
  read_liberty $sram_lib/${sram}_$sram_view.lib
}

# SCALED PARASITICS
# Each SPEF is read through a copy whose capacitance unit carries the corner's scale.
set scaled_spefs {}
proc read_corner_spef {file args} {
  global capacitance_scale scaled_spefs
  if {![dict exists $scaled_spefs $file]} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $capacitance_scale PF" text]} {
      fail "no C_UNIT line of 1 PF in $file"
    }
    set channel [file tempfile scaled .spef]
    puts -nonewline $channel $text
    close $channel
    dict set scaled_spefs $file $scaled
  }
  read_spef {*}$args [dict get $scaled_spefs $file]
}

proc remove_scaled_spefs {} {
  global scaled_spefs
  foreach scaled [dict values $scaled_spefs] {
    file delete $scaled
  }
}
