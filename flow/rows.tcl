# KEEP-OUTS
# Each macro's halo is cut from the rows and covered by a placement blockage, so that global
# placement keeps cells out of it too. IHP needs no taps.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width 20

set block [ord::get_db_block]
set core [$block getCoreArea]
set units [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x_min [expr {max([$box xMin] - round($halo_x * $units), [$core xMin])}]
  set y_min [expr {max([$box yMin] - round($halo_y * $units), [$core yMin])}]
  set x_max [expr {min([$box xMax] + round($halo_x * $units), [$core xMax])}]
  set y_max [expr {min([$box yMax] + round($halo_y * $units), [$core yMax])}]
  odb::dbBlockage_create $block $x_min $y_min $x_max $y_max
}
