# PARTITION CLOCK MUXES
# Each partition's clock mux stands in the first row under the partition's clock pin, so that
# the functional tree ends at the same place for every partition.
set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tia_channel"} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  set mux_pin ""
  foreach iterm [[$clock_pin getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "X" && [string match *clock_mux* [[$iterm getInst] getName]]} {
      set mux_pin $iterm
    }
  }
  if {$mux_pin eq ""} {
    error "clock mux: no mux drives [$inst getName]/clk"
  }
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set mux_row ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= [[$inst getBBox] yMin] && [$box xMin] <= $pin_x && $pin_x < [$box xMax]
        && ($mux_row eq "" || [$box yMax] > [[$mux_row getBBox] yMax])} {
      set mux_row $row
    }
  }
  set row_box [$mux_row getBBox]
  set x [expr {[$row_box xMin] + ($pin_x - [$row_box xMin]) / $site_width * $site_width}]
  set mux [$mux_pin getInst]
  $mux setOrient [$mux_row getOrient]
  $mux setLocation $x [$row_box yMin]
  $mux setPlacementStatus FIRM
  puts "clock mux: [$mux getName] at [expr {$x / 1000.0}] [expr {[$row_box yMin] / 1000.0}] under [$inst getName]"
}
