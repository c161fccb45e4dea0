read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# FILL ONLY NEAR CELLS
# The kit's fill cells carry poly, diffusion ties and contacts, and the top's empty rows held
# 385,000 of them. They made most of the top's shapes, and the extra rule files of the DRC
# deck ran for hours on them. Fill is kept in tiles that hold a cell, and removed elsewhere.
# A tile spans both rows of a pair that shares the VDD rail, so the N-well of a pair always
# ends in one straight edge, and tiles meet only across VSS rails, 1.5 um from any N-well.
set tile_width [expr {round(9.6 * $units)}]
set core_left [[$block getCoreArea] xMin]
set row_height 0
set band_of_row {}
foreach row [$block getRows] {
  set y [lindex [$row getOrigin] 1]
  set row_height [[$row getSite] getHeight]
  # An R0 row has its N-well at the top and pairs with the row above it.
  if {[$row getOrient] eq "R0"} {
    dict set band_of_row $y $y
  } else {
    dict set band_of_row $y [expr {$y - $row_height}]
  }
}

proc fill_master {inst} {
  string match sg13g2_fill_* [[$inst getMaster] getName]
}

# TILES THAT HOLD A CELL
set kept {}
foreach inst [$block getInsts] {
  if {[fill_master $inst] || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    if {![dict exists $band_of_row $y]} {
      continue
    }
    set band [dict get $band_of_row $y]
    set first [expr {([$box xMin] - $core_left) / $tile_width}]
    set last [expr {([$box xMax] - 1 - $core_left) / $tile_width}]
    for {set tile $first} {$tile <= $last} {incr tile} {
      dict set kept "$band $tile" 1
    }
  }
}

# REMOVE THE REST
set removed 0
set left 0
foreach inst [$block getInsts] {
  if {![fill_master $inst]} {
    continue
  }
  set box [$inst getBBox]
  set y [$box yMin]
  if {![dict exists $band_of_row $y]} {
    error "trim_fill: [$inst getName] lies on no row"
  }
  set tile [expr {(([$box xMin] + [$box xMax]) / 2 - $core_left) / $tile_width}]
  if {[dict exists $kept "[dict get $band_of_row $y] $tile"]} {
    incr left
  } else {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "trim_fill: $removed fill cells removed, $left kept in [dict size $kept] tiles"

write_db $::env(RESULTS_DIR)/5_3_fillcell.odb
