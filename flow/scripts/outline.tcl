# Core outline from the scan netlist

set dbu [[ord::get_db_block] getDbUnitsPerMicron]

# Sum standard-cell and macro area of the scan netlist, which is the block itself in the base. The
# strip's block arrives stitched and buffered, so it reads the base's scan netlist instead.
if {[info exists ::env(SCAN_NETLIST_ODB)]} {
  set scan_db [odb::dbDatabase_create]
  odb::read_db $scan_db $::env(SCAN_NETLIST_ODB)
  set scan_block [[$scan_db getChip] getBlock]
} else {
  set scan_block [ord::get_db_block]
}
set cell_area 0.0
set macro_area 0.0
foreach inst [$scan_block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[info exists scan_db]} {
  odb::dbDatabase_destroy $scan_db
}

# Take the height from the base outline, 1.5 times as wide as high at the base's utilization
set base_area [expr {$cell_area / ($::env(CORE_UTILIZATION_TARGET) / 100.0) + $macro_area}]
set height [expr {sqrt($base_area / $::env(CORE_ASPECT))}]

# Size the width for the starting utilization at that height, the strip's where it is set
set utilization [expr {$::env(CORE_UTILIZATION_TARGET) / 100.0}]
if {[info exists ::env(STRIP_UTILIZATION)]} {
  set utilization [expr {$::env(STRIP_UTILIZATION) / 100.0}]
}
set core_area [expr {$cell_area / $utilization + $macro_area}]
set width [expr {$core_area / $height}]

# Snap to whole sites and rows
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set width [expr {round($width / $site_width) * $site_width}]
set height [expr {round($height / $row_height) * $row_height}]

# Leave four rows between core and die for the pins and the grid's edge
set margin [expr {4 * $row_height}]
set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA) [list 0 0 [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]

set starting [expr {100.0 * $cell_area / ($width * $height - $macro_area)}]
puts [format "outline: core %.3f x %.3f um, cells %.1f um2, macros %.1f um2, starting utilization %.2f%%" \
  $width $height $cell_area $macro_area $starting]
