# Register file region

# Hold the register file and the AXI slave east of the macro rows during global placement. Placed
# near their pins in the west band, they took the room of the issue queue, which then spilled into
# the west mouth of the logic band (runs/place-rf.rst). The region is released before detailed
# placement, since the legalizer keeps every other cell out of a region.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set left [expr {[$core xMax] - int($::env(EAST_RESERVE) * ([$core xMax] - [$core xMin]))}]
set region [odb::dbRegion_create $block register_file]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $left [$core yMin] [$core xMax] [$core yMax]

# Group the register file's cells
set group [odb::dbGroup_create $region register_file]
foreach inst [$block getInsts] {
  if {[string match u_axi_regs.* [$inst getName]]} {
    $group addInst $inst
  }
}
set members [llength [$group getInsts]]
if {$members == 0} {
  error "register_file: no cell of u_axi_regs found"
}
puts [format "register_file: %d cells east of x = %.3f um" $members [expr {double($left) / $dbu}]]
