# Clock net split

# Split clock nets whose sinks see a slower edge than limit (ps at the session's corner), and return
# {name net} of the nets changed. Leaf nets behind the issue queue's entry gates reach up to 105 um,
# since the placer lays the queue out by bit, and signoff read up to 95.4 ps of clock-pin slew at TT
# there (release-67a4c07). A net with several sinks gets a copy of its buffer, fed from the same net
# and placed among the half of the sinks farther from the buffer, which it then drives, so the depth
# of the tree stays the same and no clock gate is cloned. A net with one sink is a long hop between
# two buffers, and its driver moves half-way towards the sink.
set ::clock_split_serial 0
proc split_clock_nets {limit} {
  set block [ord::get_db_block]
  set worst [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $limit} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL"} continue
    dict set worst [$net getName] $net
  }

  set changed [dict create]
  set split 0
  set moved 0
  dict for {name net} $worst {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set buffer [$driver getInst]
    if {![regexp {^BUF} [[$buffer getMaster] getName]]} {
      puts "split_clock_nets: $name is driven by [[$buffer getMaster] getName], left as it is"
      continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      lappend sinks [list {*}[split_pin_center $iterm] $iterm]
    }
    lassign [split_pin_center $driver] dx dy

    # Move a lone sink's driver half-way
    if {[llength $sinks] == 1} {
      set feed_net [[$buffer findITerm A] getNet]
      set feed [$feed_net getFirstOutput]
      if {$feed eq "NULL"} {
        puts "split_clock_nets: $name is fed from a port, left as it is"
        continue
      }
      lassign [split_pin_center $feed] fx fy
      lassign [lindex $sinks 0] sx sy
      $buffer setLocation [expr {int(($fx + $sx) / 2)}] [expr {int(($fy + $sy) / 2)}]
      $buffer setPlacementStatus PLACED
      dict set changed $name $net
      dict set changed [$feed_net getName] $feed_net
      incr moved
      continue
    }

    set copy_net [split_far_half $block $buffer $sinks $dx $dy clock_split ::clock_split_serial CLOCK]
    dict set changed $name $net
    dict set changed [$copy_net getName] $copy_net
    incr split
  }
  puts "split_clock_nets: [dict size $worst] clock nets over $limit ps; $split split, $moved drivers moved"
  return $changed
}

# Drive the half of a buffer's sinks farther from it from a copy of the buffer, fed from the same
# net and placed among them, and return the copy's net. sinks holds {x y iterm} of each sink; the
# copy is named prefix_N and its net prefix_net_N, with N from the global counter serial_var.
proc split_far_half {block buffer sinks dx dy prefix serial_var sig_type} {
  upvar #0 $serial_var serial
  # Halve the sinks across the longer side of their box
  set xs [lmap sink $sinks { lindex $sink 0 }]
  set ys [lmap sink $sinks { lindex $sink 1 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -real -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  set low [lrange $sorted 0 [expr {$half - 1}]]
  set high [lrange $sorted $half end]
  set own [expr {$axis == 0 ? $dx : $dy}]
  set far [expr {abs($own - [lindex $low 0 $axis]) > abs([lindex $high end $axis] - $own) ? $low : $high}]

  # Drive the far half from a copy of the buffer
  incr serial
  while {[$block findInst ${prefix}_$serial] ne "NULL" || [$block findNet ${prefix}_net_$serial] ne "NULL"} {
    incr serial
  }
  set copy [odb::dbInst_create $block [$buffer getMaster] ${prefix}_$serial]
  set copy_net [odb::dbNet_create $block ${prefix}_net_$serial]
  $copy_net setSigType $sig_type
  [$copy findITerm A] connect [[$buffer findITerm A] getNet]
  [$copy findITerm Y] connect $copy_net
  set cx 0
  set cy 0
  foreach sink $far {
    lassign $sink x y iterm
    $iterm disconnect
    $iterm connect $copy_net
    set cx [expr {$cx + $x}]
    set cy [expr {$cy + $y}]
  }
  $copy setLocation [expr {int($cx / [llength $far])}] [expr {int($cy / [llength $far])}]
  $copy setPlacementStatus PLACED
  return $copy_net
}

proc split_pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
