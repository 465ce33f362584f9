# Register file region

# Hold the register file and the AXI slave east of the macro rows during global placement. Placed
# near their pins in the west band, they took the room of the issue queue, which then spilled into
# the west mouth of the logic band (runs/place-rf.rst). The region is released before detailed
# placement, since the legalizer keeps every other cell out of a region.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Find the register file's cells
set members {}
foreach inst [$block getInsts] {
  if {[string match u_axi_regs.* [$inst getName]]} {
    lappend members $inst
  }
}
if {![llength $members]} {
  error "register_file: no cell of u_axi_regs found"
}

# Take the eastern reserve, or in the strip revision, which has none, the east end of the logic
# band between the macro rows. That end is sized for the register file at the placement density.
set bottom [$core yMin]
set top [$core yMax]
if {$::env(EAST_RESERVE) > 0} {
  set left [expr {[$core xMax] - int($::env(EAST_RESERVE) * ([$core xMax] - [$core xMin]))}]
} else {
  set middle [expr {([$core yMin] + [$core yMax]) / 2}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMax] < $middle} {
      set bottom [expr {max($bottom, [$box yMax])}]
    } else {
      set top [expr {min($top, [$box yMin])}]
    }
  }
  set area 0.0
  foreach inst $members {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set left [expr {[$core xMax] - int($area / ($top - $bottom) / $::env(PLACE_DENSITY))}]
}

# Group the register file's cells in that region
set region [odb::dbRegion_create $block register_file]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $left $bottom [$core xMax] $top
set group [odb::dbGroup_create $region register_file]
foreach inst $members {
  $group addInst $inst
}
puts [format "register_file: %d cells east of x = %.3f um, from y = %.3f to %.3f um" [llength $members] \
  [expr {double($left) / $dbu}] [expr {double($bottom) / $dbu}] [expr {double($top) / $dbu}]]
