# Timing ECO procedures

# {name {master location}} of every instance of the block
proc eco_snapshot {block} {
  set snapshot [dict create]
  foreach inst [$block getInsts] {
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $snapshot
}

# Whether an instance has the master and the location that it had in the snapshot
proc eco_unchanged {snapshot inst} {
  set name [$inst getName]
  expr {[dict exists $snapshot $name]
    && [dict get $snapshot $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]}
}

# Legalize the instances that are new, resized or moved since the snapshot, holding the others in place
proc eco_legalize {block snapshot} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || ![eco_unchanged $snapshot $inst]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# The instances changed since the snapshot, and {name net} of the signal nets on them
proc eco_changed {block snapshot} {
  set insts {}
  set nets [dict create]
  foreach inst [$block getInsts] {
    if {[eco_unchanged $snapshot $inst]} continue
    lappend insts $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets [$net getName] $net }
    }
  }
  return [list $insts $nets]
}

# Take up the wires of the given nets; the number taken up
proc eco_take_up {nets} {
  set taken_up 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr taken_up
    }
  }
  return $taken_up
}

# Detailed route to the flow's pass limit, if one is given, or to the router's own
proc eco_route {drc_report} {
  set last_pass [expr {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION] ? $::env(DETAILED_ROUTE_END_ITERATION) : 64}]
  detailed_route -output_drc $drc_report -droute_end_iter $last_pass -verbose 1
}

# The block's nets other than the supplies
proc eco_signal_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} { lappend nets $net }
  }
  return $nets
}

# Take up the wires of the given nets and route them again. The router can stop on a pin without an
# access point (DRT-1231) where kept wires cover it, as on entry_lines[3006]/SI after the corner ECO
# of release-67a4c07's design. The nets on that pin's cell and on the cells beside it then lose
# their wires too, and the route starts again, up to four times; after that every net is taken up.
proc eco_route_changed {block nets drc_report} {
  set taken_up [eco_take_up $nets]
  puts "eco_route_changed: wires of $taken_up nets taken up"
  for {set attempt 1} {$attempt <= 5} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {eco_route $drc_report} message]
    set output [utl::teeStringEnd]
    if {!$failed} { return }
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output]
    if {![llength $pins]} { error "eco_route_changed: detailed route failed: $message" }
    set more {}
    foreach {match pin} $pins {
      set inst_name [file dirname $pin]
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ ""} $inst_name]] }
      if {$inst eq "NULL"} { error "eco_route_changed: no instance $inst_name for pin $pin" }
      lappend more {*}[eco_nets_around $block $inst 1.0]
    }
    if {$attempt == 5} break
    puts "eco_route_changed: attempt $attempt stopped on [expr {[llength $pins] / 2}] pins without access; wires of [eco_take_up $more] more nets taken up"
  }
  puts "eco_route_changed: still stopped after four retries; every net is taken up"
  eco_take_up [eco_signal_nets $block]
  eco_route $drc_report
}

# Signal nets on an instance and on the instances within halo um of it
proc eco_nets_around {block inst halo} {
  set margin [expr {int($halo * [$block getDbUnitsPerMicron])}]
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $margin}]
  set y0 [expr {[$box yMin] - $margin}]
  set x1 [expr {[$box xMax] + $margin}]
  set y1 [expr {[$box yMax] + $margin}]
  set nets {}
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {[$other_box xMax] < $x0 || [$other_box xMin] > $x1 || [$other_box yMax] < $y0 || [$other_box yMin] > $y1} continue
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend nets $net }
    }
  }
  return [lsort -unique $nets]
}
