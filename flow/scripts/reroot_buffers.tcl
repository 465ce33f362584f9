# Buffer re-rooting on setup paths

# A buffer tree that placement's repair builds can reach one group of loads through a buffer that
# stands beside another group. In release-fb5333d's strip, the staging enable behind pf_ready ran
# from its OR3 at y = 58.9 um south to place5048 at y = 33.5 um, then 75 um north to place5046,
# which drives the staged-line registers at y = 112 um (runs/release-fb5333d.rst). Repair may not
# remove buffers in the strip, so repair_timing cannot rebuild that tree, and it stopped there.
#
# On each path within slack_limit (ps) of setup, where a buffer B1 feeds a buffer B2 and the wire
# from B1's driver D through B1 to B2 is longer than the direct span from D to B2 by more than
# detour (um), a new buffer (master) beside D, fed from D's net, takes over B2's input: the branch
# then leaves the tree at its root and goes straight to B2. D gains one buffer's input as load, not
# the branch's wire: the staging enable's OR3 also starts the paths into the head registers, which
# after the staged-line registers had the least setup slack there. Only buffers (BUF cells, not the
# HB delay cells of hold repair) are taken over, only where B1 keeps other loads, and never on clock
# nets or nets held dont-touch. The change adds buffers and moves no other cell; the logic is
# unchanged. Returns {name net} of the nets changed.
set ::reroot_serial 0
proc reroot_buffers {slack_limit detour master} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {$detour * $dbu}]
  set buffer_master [[ord::get_db] findMaster $master]
  if {$buffer_master eq "NULL"} { error "reroot_buffers: no master $master" }
  set changed [dict create]
  set roots [dict create]
  set moved 0
  set paths 0
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                  -slack_max $slack_limit] {
    incr paths
    # The driving pins of the path, from its start (the path lists its pins from the endpoint)
    set drivers {}
    foreach pin [lreverse [[$path path] pins]] {
      if {[get_property $pin direction] ne "output"} continue
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || $iterm eq ""} continue
      lappend drivers $iterm
    }
    for {set i 0} {$i + 2 < [llength $drivers]} {incr i} {
      set d [lindex $drivers $i]
      set b1 [lindex $drivers [expr {$i + 1}]]
      set b2 [lindex $drivers [expr {$i + 2}]]
      if {![reroot_is_buffer [$b1 getInst]] || ![reroot_is_buffer [$b2 getInst]]} continue
      set d_net [$d getNet]
      set b1_net [$b1 getNet]
      set b2_in [[$b2 getInst] findITerm A]
      if {$d_net eq "NULL" || $b1_net eq "NULL" || $b2_in eq "NULL"} continue
      if {[$b2_in getNet] ne $b1_net} continue
      if {[$d_net getSigType] eq "CLOCK" || [$b1_net getSigType] eq "CLOCK"} continue
      if {[$d_net isDoNotTouch] || [$b1_net isDoNotTouch]} continue
      # B1 keeps other loads
      set loads 0
      foreach iterm [$b1_net getITerms] {
        if {![$iterm isOutputSignal]} { incr loads }
      }
      if {$loads < 2} continue
      lassign [reroot_center $d] dx dy
      lassign [reroot_center [[$b1 getInst] findITerm A]] ax ay
      lassign [reroot_center $b1] ox oy
      lassign [reroot_center $b2_in] bx by
      set through [expr {abs($ax - $dx) + abs($ay - $dy) + abs($bx - $ox) + abs($by - $oy)}]
      set direct [expr {abs($bx - $dx) + abs($by - $dy)}]
      if {$through - $direct <= $limit} continue
      # Branches of one buffer that leave for the same root share one new buffer
      set key "[$d_net getName] [$b1_net getName]"
      if {[dict exists $roots $key]} {
        set root [dict get $roots $key]
        $b2_in disconnect
        $b2_in connect [[$root findITerm Y] getNet]
        incr moved
        puts [format "reroot_buffers: %s takes %s too, %.1f um through %s against %.1f um direct" \
          [$root getName] [[$b2 getInst] getName] [expr {double($through) / $dbu}] \
          [[$b1 getInst] getName] [expr {double($direct) / $dbu}]]
        set drivers [lreplace $drivers [expr {$i + 1}] [expr {$i + 1}] [$root findITerm Y]]
        continue
      }
      incr ::reroot_serial
      while {[$block findInst reroot_$::reroot_serial] ne "NULL" || [$block findNet reroot_net_$::reroot_serial] ne "NULL"} {
        incr ::reroot_serial
      }
      set root [odb::dbInst_create $block $buffer_master reroot_$::reroot_serial]
      set root_net [odb::dbNet_create $block reroot_net_$::reroot_serial]
      [$root findITerm A] connect $d_net
      [$root findITerm Y] connect $root_net
      $b2_in disconnect
      $b2_in connect $root_net
      $root setLocation $dx $dy
      $root setPlacementStatus PLACED
      dict set roots $key $root
      dict set changed [$d_net getName] $d_net
      dict set changed [$b1_net getName] $b1_net
      dict set changed [$root_net getName] $root_net
      incr moved
      puts [format "reroot_buffers: %s takes %s from %s, %.1f um through %s against %.1f um direct" \
        [$root getName] [[$b2 getInst] getName] [$b1_net getName] [expr {double($through) / $dbu}] \
        [[$b1 getInst] getName] [expr {double($direct) / $dbu}]]
      # The path now runs D -> new buffer -> B2: go on from B2
      set drivers [lreplace $drivers [expr {$i + 1}] [expr {$i + 1}] [$root findITerm Y]]
    }
  }
  puts "reroot_buffers: $moved branches taken to their root by [dict size $roots] new buffers on $paths paths within $slack_limit ps of setup"
  return $changed
}

proc reroot_is_buffer {inst} {
  regexp {^BUF} [[$inst getMaster] getName]
}

# The centre of a pin's first shape, or of its instance
proc reroot_center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
