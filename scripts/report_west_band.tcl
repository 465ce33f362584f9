# Placement density of the west band

read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set band_left [$core xMin]
set band_right [expr {$band_left + int($::env(WEST_BAND) * $dbu)}]
set band_area [expr {double($band_right - $band_left) * ([$core yMax] - [$core yMin])}]

# Sum the cells whose centre lies in the band, and the issue queue's share
set cell_area 0.0
set queue_area 0.0
set queue_total 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  set queue [string match u_issue_queue.* [$inst getName]]
  if {$queue} {
    set queue_total [expr {$queue_total + $area}]
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {$x >= $band_left && $x < $band_right} {
    set cell_area [expr {$cell_area + $area}]
    if {$queue} {
      set queue_area [expr {$queue_area + $area}]
    }
  }
}

set scale [expr {double($dbu) * $dbu}]
puts [format "west band: %.1f um wide, %.0f um2" $::env(WEST_BAND) [expr {$band_area / $scale}]]
puts [format "cells in the band: %.0f um2, density %.1f%%" [expr {$cell_area / $scale}] [expr {100.0 * $cell_area / $band_area}]]
puts [format "issue queue: %.0f um2 in all, %.0f um2 (%.1f%%) in the band" \
  [expr {$queue_total / $scale}] [expr {$queue_area / $scale}] [expr {100.0 * $queue_area / max($queue_total, 1.0)}]]
