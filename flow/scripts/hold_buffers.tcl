# Frozen buffers through global placement

# Mark the nets on every buffer of the frozen netlist dont-touch, so that the remove_buffers call
# ahead of timing-driven global placement keeps the buffers. Unmarked, it removed all 3,095 of the
# base's stitched netlist, the scan-port buffers among them. Marking the buffers themselves stopped
# the placer's repair, which may not buffer in front of a dont-touch cell (RSZ-3006).
# release_buffers.tcl clears the marks.
set ::held_nets {}
set buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
  incr buffers
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend ::held_nets $net
    }
  }
}
puts "hold_buffers: $buffers buffers held through global placement by [llength $::held_nets] nets"

# The west band's partial blockage, for global placement only
source $::env(PROJECT_DIR)/flow/scripts/pin_band.tcl
