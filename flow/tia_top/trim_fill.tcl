# The database is the flow's fill step, or the ECO stage's result when TRIM_DATABASE names it.
set database $::env(RESULTS_DIR)/5_3_fillcell.odb
if {[info exists ::env(TRIM_DATABASE)]} {
  set database $::env(TRIM_DATABASE)
}
read_db $database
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
# A kept run must end exactly on a tile edge, or its pSD stands a few tenths of a micron from
# the run of the pair across the VSS rail (pSD.b in the first top built this way). A fill cell
# that crosses a tile edge is therefore replaced by one-site fill on each kept side.
set one_site [[ord::get_db] findMaster sg13g2_fill_1]
set site_width [$one_site getWidth]
set removed 0
set left 0
set split 0
foreach inst [$block getInsts] {
  if {![fill_master $inst]} {
    continue
  }
  set box [$inst getBBox]
  set y [$box yMin]
  if {![dict exists $band_of_row $y]} {
    error "trim_fill: [$inst getName] lies on no row"
  }
  set band [dict get $band_of_row $y]
  set first [expr {([$box xMin] - $core_left) / $tile_width}]
  set last [expr {([$box xMax] - 1 - $core_left) / $tile_width}]
  if {$first == $last} {
    if {[dict exists $kept "$band $first"]} {
      incr left
    } else {
      odb::dbInst_destroy $inst
      incr removed
    }
    continue
  }
  set orient [$inst getOrient]
  set name [$inst getName]
  set left_edge [$box xMin]
  set right_edge [$box xMax]
  odb::dbInst_destroy $inst
  for {set x $left_edge} {$x < $right_edge} {incr x $site_width} {
    set tile [expr {($x - $core_left) / $tile_width}]
    if {[dict exists $kept "$band $tile"]} {
      set piece [odb::dbInst_create $block $one_site ${name}_$x]
      $piece setOrient $orient
      $piece setLocation $x $y
      # The location is the origin, which a flipped row moves off the box's corner.
      set placed [$piece getBBox]
      $piece setLocation [expr {2 * $x - [$placed xMin]}] [expr {2 * $y - [$placed yMin]}]
      $piece setPlacementStatus PLACED
      incr split
    }
  }
}
puts "trim_fill: $removed fill cells removed, $left kept and $split one-site pieces at tile edges in [dict size $kept] tiles"

write_db $database
