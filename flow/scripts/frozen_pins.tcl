# Pins of the strip revision

# West and south pins are frozen, so every signal pin takes the shapes, layer and place that it has
# in the base's floorplan. The east edge lies further west here, and the east pins move with it.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die_right [[$block getDieArea] xMax]

puts "frozen_pins: reading $::env(BASE_FLOORPLAN_ODB)"
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $::env(BASE_FLOORPLAN_ODB)
set base_block [[$base_db getChip] getBlock]
set base_right [[$base_block getDieArea] xMax]
set shift [expr {$die_right - $base_right}]

# Copy each pin, the east ones shifted by the change of width
set east 0
set kept 0
foreach base_bterm [$base_block getBTerms] {
  if {[[$base_bterm getNet] getSigType] in {POWER GROUND}} continue
  set name [$base_bterm getName]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "frozen_pins: port $name of the base is missing here" }
  foreach base_pin [$base_bterm getBPins] {
    set pin [odb::dbBPin_create $bterm]
    foreach box [$base_pin getBoxes] {
      set on_east [expr {($base_right - ([$box xMin] + [$box xMax]) / 2) <= $dbu / 2}]
      set dx [expr {$on_east ? $shift : 0}]
      set layer [$tech findLayer [[$box getTechLayer] getName]]
      odb::dbBox_create $pin $layer [expr {[$box xMin] + $dx}] [$box yMin] [expr {[$box xMax] + $dx}] [$box yMax]
    }
    $pin setPlacementStatus [$base_pin getPlacementStatus]
  }
  if {$on_east} { incr east } else { incr kept }
}
odb::dbDatabase_destroy $base_db
puts [format "frozen_pins: %d pins kept, %d east pins moved by %.3f um" $kept $east [expr {double($shift) / $dbu}]]

# Every signal port placed
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "frozen_pins: [$bterm getName] has no pin in the base"
  }
}
