# Frozen buffers through global placement

# Mark every buffer of the frozen netlist dont-touch, so that the remove_buffers call ahead of
# timing-driven global placement keeps them. Unmarked, it removed all 3,095 of the base's
# stitched netlist, the scan-port buffers among them. release_buffers.tcl clears the marks.
set ::held_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend ::held_buffers $inst
  }
}
puts "hold_buffers: [llength $::held_buffers] buffers held through global placement"
