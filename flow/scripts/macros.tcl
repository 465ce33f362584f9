# Macro placement

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_width [expr {$core_right - $core_left}]

proc find_macro {master_name pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macros: [llength $found] instances of $master_name match $pattern"
  }
  return [lindex $found 0]
}

proc signal_pins {inst} {
  set count 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK}} { incr count }
  }
  return $count
}

# Shift a placed macro by less than one track so that its pins sit on the M4 tracks (y) and the
# M5 tracks (x). Off-track pins of 24 nm had no access point that the detailed router could reach
# (DRT-0255). x_direction and y_direction give the sense of the shift, 1 or -1.
proc snap_pins {inst x_direction y_direction} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set m4 [lrange [[$block findTrackGrid [$tech findLayer M4]] getGridY] 0 1]
  set m5 [lrange [[$block findTrackGrid [$tech findLayer M5]] getGridX] 0 1]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} break
  }
  set box [$iterm getBBox]
  set x_residual [expr {(([$box xMin] + [$box xMax]) / 2 - [lindex $m5 0]) % ([lindex $m5 1] - [lindex $m5 0])}]
  set y_residual [expr {(([$box yMin] + [$box yMax]) / 2 - [lindex $m4 0]) % ([lindex $m4 1] - [lindex $m4 0])}]
  set dx [expr {$x_direction > 0 ? ([lindex $m5 1] - [lindex $m5 0] - $x_residual) % ([lindex $m5 1] - [lindex $m5 0]) : -$x_residual}]
  set dy [expr {$y_direction > 0 ? ([lindex $m4 1] - [lindex $m4 0] - $y_residual) % ([lindex $m4 1] - [lindex $m4 0]) : -$y_residual}]
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
}

proc to_um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Find the 17 macros by master and name
set signature [find_macro fakeram7_256x34 u_signature_table.*]
foreach bank {0 1} {
  set pattern($bank) [find_macro fakeram_256x64 u_pattern_table.u_bank$bank.*]
  foreach table {prefetch reject} {
    set filter($table,$bank) [find_macro fakeram_256x64 u_filter_history.u_${table}_bank$bank.*]
  }
  foreach table {signature pc offset confidence pc_delta} {
    set weights($table,$bank) [find_macro fakeram7_256x32 u_perceptron.u_weights_$table.u_bank$bank.*]
  }
}
set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { incr macro_count }
}
if {$macro_count != 17} {
  error "macros: the netlist holds $macro_count macros, the floorplan places 17"
}

# Rows from west to east. A pair faces across one channel, and the signature table faces the west band.
set rows(north) [list \
  [list $signature] \
  [list $weights(signature,0) $weights(signature,1)] \
  [list $weights(pc,0) $weights(pc,1)] \
  [list $weights(offset,0) $weights(offset,1)] \
  [list $filter(prefetch,0) $filter(prefetch,1)]]
set rows(south) [list \
  [list $pattern(0) $pattern(1)] \
  [list $weights(confidence,0) $weights(confidence,1)] \
  [list $weights(pc_delta,0) $weights(pc_delta,1)] \
  [list $filter(reject,0) $filter(reject,1)]]

# Size each channel from the pins that open into it. Each pin gets half a vertical track on M3, M5
# and M7 together, since nets can also leave on M5 to M7 over the macros, which block only M1 to M4.
set tracks_per_um 0.0
foreach layer {M3 M5 M7} {
  set tracks_per_um [expr {$tracks_per_um + 1.0 / [to_um [[$tech findLayer $layer] getPitch]]}]
}
set width_per_pin [expr {2.0 / $tracks_per_um}]
# The floor leaves room for the shift onto the tracks, up to one M5 pitch at each side
set channel_floor [expr {3.0 + 2 * [to_um [[$tech findLayer M5] getPitch]]}]
set row_start [expr {$core_left + $::env(WEST_BAND)}]
set row_end [expr {$core_right - $::env(EAST_RESERVE) * $core_width}]

foreach row {north south} {
  set macro_width 0.0
  set channels {}
  foreach group $rows($row) {
    set pins 0
    foreach inst $group {
      set macro_width [expr {$macro_width + [to_um [[$inst getMaster] getWidth]]}]
      incr pins [signal_pins $inst]
    }
    lappend channels [expr {max($channel_floor, $pins * $width_per_pin)}]
  }

  # Shrink the channels towards the floor to fit the row, or share the spare width out as gaps
  set needed [tcl::mathop::+ {*}$channels]
  set floors [expr {[llength $channels] * $channel_floor}]
  set room [expr {$row_end - $row_start - $macro_width}]
  if {$room < $floors} {
    error [format "macros: the %s row needs %.1f um and has %.1f" $row \
      [expr {$macro_width + $floors}] [expr {$row_end - $row_start}]]
  }
  set scale [expr {min(1.0, ($room - $floors) / ($needed - $floors))}]
  set sized {}
  foreach channel $channels {
    lappend sized [expr {$channel_floor + $scale * ($channel - $channel_floor)}]
  }
  set channels $sized
  set gap [expr {max(0.0, ($room - $needed) / ([llength $channels] - 1))}]
  puts [format "macros: %s row channels %s um, %.2f um between groups" \
    $row [join [lmap channel $channels {format %.2f $channel}] { }] $gap]

  # Place macros flush with the core edge, upright, pins facing their channel.
  # Positions are whole database units, rounded down, so that the row never grows.
  set x [expr {int(ceil($row_start * $dbu))}]
  set gap [expr {int(floor($gap * $dbu))}]
  foreach group $rows($row) channel $channels {
    set channel [expr {int(floor($channel * $dbu))}]
    set height [[[lindex $group 0] getMaster] getHeight]
    set y [expr {$row eq "north" ? [$core yMax] - $height : [$core yMin]}]
    if {[llength $group] == 1} {
      set places [list [list [lindex $group 0] R0 [expr {$x + $channel}]]]
    } else {
      lassign $group west east
      set places [list [list $west MY $x] [list $east R0 [expr {$x + [[$west getMaster] getWidth] + $channel}]]]
    }
    foreach place $places {
      lassign $place inst orient left
      $inst setOrient $orient
      $inst setLocation $left $y
      set box [$inst getBBox]
      set x [$box xMax]

      # Snap towards the channel, and away from the core edge
      snap_pins $inst [expr {$orient eq "MY" ? 1 : -1}] [expr {$row eq "north" ? -1 : 1}]
      $inst setPlacementStatus FIRM
      set box [$inst getBBox]
      puts [format "macros: %-40s %-2s %8.3f %8.3f to %8.3f %8.3f" [$inst getName] $orient \
        [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
    }
    set x [expr {$x + $gap}]
  }
  set x [expr {$x - $gap}]
  if {$x > $row_end * $dbu} {
    error [format "macros: the %s row ends at %.3f, east of %.3f" $row [to_um $x] $row_end]
  }
}

# Every macro inside the core and clear of the others
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    error "macros: [$inst getName] lies outside the core"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macros: [$inst getName] overlaps [$other getName]"
    }
  }
}
