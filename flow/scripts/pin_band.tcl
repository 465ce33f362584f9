# Room along the west edge, kept during global placement only

# The west pins feed the port registers and their input logic, which global placement packs against
# the edge. The clock tree then puts its buffers and the hold buffers of the port and scan inputs in
# the same band, and the legalizer pushes the input logic out of it. In the strip's tree stage the
# band x < 8 um held 74 to 81% of cell area after placement and 82 to 88% after the tree (the base:
# 64 to 71% and 70 to 81%), and the legalizer moved 125 logic cells by over 10 um, among them the
# pf_ready gates in front of staged_line, on which the route then read -96 ps at SS
# (runs/strip-band.rst).
#
# The band of PIN_BAND_WIDTH um gets fixed placeholder cells over 1 - PIN_BAND_DENSITY of its area,
# in every row, so that global placement puts at most that share of cells there; release_buffers.tcl
# deletes them after global placement, and legalization, the tree and repair then have the room.
# With 10 um at 50% the strip's band held 38 to 44% after placement and 43 to 58% after the tree,
# and the tree's setup read +21.3 ps at SS where it had read -21.4 ps (8 um at 60%: +15.2 ps).
# A partial placement blockage (max density) would say the same, but global placement counts it in
# the register file's region as well, which then reads 1,646% full (GPL-0301).
set ::pin_band {}
if {[env_var_exists_and_non_empty PIN_BAND_WIDTH] && $::env(PIN_BAND_WIDTH) > 0} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set right [expr {[$core xMin] + round($::env(PIN_BAND_WIDTH) * $dbu)}]
  set master [[ord::get_db] findMaster DECAPx4_ASAP7_75t_R]
  set width [$master getWidth]
  set pitch [expr {double($width) / (1.0 - $::env(PIN_BAND_DENSITY))}]
  set row_index 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= $right} continue
    set site [[$row getSite] getWidth]
    # Stagger the rows by half a pitch, on the site grid
    set x [expr {[$box xMin] + ($row_index % 2) * round($pitch / 2 / $site) * $site}]
    incr row_index
    while {$x + $width <= min($right, [$box xMax])} {
      set inst [odb::dbInst_create $block $master pin_band_[llength $::pin_band]]
      $inst setOrient [$row getOrient]
      $inst setLocation $x [$box yMin]
      $inst setPlacementStatus FIRM
      lappend ::pin_band $inst
      set x [expr {$x + round($pitch / $site) * $site}]
    }
  }
  puts [format "pin_band: %d placeholders in the west band of %.2f um, for a placement density of %.0f%% there" \
    [llength $::pin_band] $::env(PIN_BAND_WIDTH) [expr {100.0 * $::env(PIN_BAND_DENSITY)}]]
}
