# Procedures that the timing ECOs share (eco.tcl, eco_corner.tcl)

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
