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
# their wires too, and the route starts again, up to two times; after that every net is taken up.
proc eco_route_changed {block nets drc_report} {
  set taken_up [eco_take_up $nets]
  puts "eco_route_changed: wires of $taken_up nets taken up"
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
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
    if {$attempt == 3} break
    puts "eco_route_changed: attempt $attempt stopped on [expr {[llength $pins] / 2}] pins without access; wires of [eco_take_up $more] more nets taken up"
  }
  puts "eco_route_changed: still stopped after two retries; every net is taken up"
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

# Signal nets whose wires on M1 to M3, or whose vias up from M1 and M2, cover the given instances
# (grown by halo um). A changed cell is legalized into room that kept wires may cross, and those
# wires then cover its pins' access points.
proc eco_covering_nets {block insts halo} {
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {int($halo * $dbu)}]
  set bin [expr {2 * $dbu}]
  set boxes [dict create]
  foreach inst $insts {
    set box [$inst getBBox]
    set area [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    lassign $area x0 y0 x1 y1
    for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
      for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
        dict lappend boxes $bx,$by $area
      }
    }
  }

  set nets {}
  set path_iterator [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set covering 0
    odb::dbWirePathItr_begin $path_iterator $wire
    while {!$covering && [odb::dbWirePathItr_getNextPath $path_iterator $path]} {
      while {[odb::dbWirePathItr_getNextShape $path_iterator $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[odb::dbShape_isVia $shape]} {
          set via [odb::dbShape_getTechVia $shape]
          if {$via eq "NULL"} { set via [odb::dbShape_getVia $shape] }
          if {$via eq "NULL" || [[$via getBottomLayer] getRoutingLevel] > 2} continue
        } elseif {[[odb::dbShape_getTechLayer $shape] getRoutingLevel] > 3} {
          continue
        }
        set sx0 [odb::dbShape_xMin $shape]
        set sy0 [odb::dbShape_yMin $shape]
        set sx1 [odb::dbShape_xMax $shape]
        set sy1 [odb::dbShape_yMax $shape]
        for {set bx [expr {$sx0 / $bin}]} {!$covering && $bx <= $sx1 / $bin} {incr bx} {
          for {set by [expr {$sy0 / $bin}]} {!$covering && $by <= $sy1 / $bin} {incr by} {
            if {![dict exists $boxes $bx,$by]} continue
            foreach area [dict get $boxes $bx,$by] {
              lassign $area x0 y0 x1 y1
              if {$sx1 >= $x0 && $sx0 <= $x1 && $sy1 >= $y0 && $sy0 <= $y1} { set covering 1; break }
            }
          }
        }
        if {$covering} break
      }
    }
    if {$covering} { lappend nets $net }
  }
  return $nets
}

# Signal nets with two or more pins and no wires
proc eco_unrouted_nets {block} {
  set nets {}
  foreach net [eco_signal_nets $block] {
    if {[$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    lappend nets $net
  }
  return $nets
}

# The instances that are not in the snapshot
proc eco_new_insts {block snapshot} {
  set insts {}
  foreach inst [$block getInsts] {
    if {![dict exists $snapshot [$inst getName]]} { lappend insts $inst }
  }
  return $insts
}

# The cells that the session before changed and left unrouted, from the list beside its database
# (.changed), or only those that it added (.new)
proc eco_arriving_changes {block input {kind changed}} {
  set list [file rootname $input].$kind
  if {![file exists $list]} { return {} }
  set insts {}
  set file [open $list]
  foreach name [split [string trim [read $file]] "\n"] {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { lappend insts $inst }
  }
  close $file
  return $insts
}
