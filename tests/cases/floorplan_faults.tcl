# Floorplan faults for the floorplan check

read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set fault $::env(FAULT)
puts "floorplan_faults: planting $fault"

proc move_pin {name x y} {
  foreach pin [[[ord::get_db_block] findBTerm $name] getBPins] {
    foreach shape [$pin getBoxes] {
      set layer [$shape getTechLayer]
      set half_x [expr {[$shape getDX] / 2}]
      set half_y [expr {[$shape getDY] / 2}]
    }
    odb::dbBPin_destroy $pin
  }
  set pin [odb::dbBPin_create [[ord::get_db_block] findBTerm $name]]
  odb::dbBox_create $pin $layer [expr {$x - $half_x}] [expr {$y - $half_y}] [expr {$x + $half_x}] [expr {$y + $half_y}]
  $pin setPlacementStatus PLACED
}

proc pin_centre {name} {
  set shape [lindex [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBoxes] 0]
  return [list [expr {([$shape xMin] + [$shape xMax]) / 2}] [expr {([$shape yMin] + [$shape yMax]) / 2}]]
}

switch $fault {
  north_pin {
    # An output on the north edge
    move_pin pf_valid [expr {[$die xMax] / 2}] [$die yMax]
  }
  east_pins_swapped {
    # Two eviction pins in each other's place on the east edge
    set valid [pin_centre ev_valid]
    set used [pin_centre ev_used]
    move_pin ev_valid {*}$used
    move_pin ev_used {*}$valid
  }
  chain_reordered {
    # Two neighbouring flops of a chain in each other's place, the chain still whole
    foreach y_flop [$block getInsts] {
      if {![string match SDFH* [[$y_flop getMaster] getName]]} continue
      set x_out [[$y_flop findITerm SI] getNet]
      set x_driver [$x_out getFirstOutput]
      if {$x_driver eq "NULL" || [[$x_driver getMTerm] getName] ne "QN"} continue
      set x_flop [$x_driver getInst]
      if {[[$x_flop findITerm CLK] getNet] ne [[$y_flop findITerm CLK] getNet]} continue
      set z_scan ""
      foreach iterm [[[$y_flop findITerm QN] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} { set z_scan $iterm }
      }
      if {$z_scan eq ""} continue
      set x_in [[$x_flop findITerm SI] getNet]
      set y_out [[$y_flop findITerm QN] getNet]
      foreach {iterm net} [list [$y_flop findITerm SI] $x_in [$x_flop findITerm SI] $y_out $z_scan $x_out] {
        $iterm disconnect
        $iterm connect $net
      }
      puts "floorplan_faults: [$y_flop getName] now ahead of [$x_flop getName]"
      break
    }
  }
  west_pin_moved {
    # An access pin 1 um north of its frozen place
    lassign [pin_centre acc_valid] x y
    move_pin acc_valid $x [expr {$y + $dbu}]
  }
  south_pin_east {
    # A south pin in the eastern 15% of the edge
    move_pin s_axi_rdata\[0\] [expr {[$die xMax] * 95 / 100}] 0
  }
  macro_off_track {
    # A weight macro 12 nm off the M4 tracks
    set macro [$block findInst u_perceptron.u_weights_pc.u_bank0.u_macro]
    lassign [$macro getLocation] x y
    $macro setPlacementStatus PLACED
    $macro setLocation $x [expr {$y - 12}]
  }
  macro_facing_macro {
    # The signature table turned so that its pins face the back of its neighbour
    set macro [$block findInst u_signature_table.u_ram.u_macro]
    set left [[$macro getBBox] xMin]
    set bottom [[$macro getBBox] yMin]
    $macro setPlacementStatus PLACED
    $macro setOrient MY
    $macro setLocation $left $bottom
  }
  cell_in_keepout {
    # A placed cell right against a macro
    set macro [$block findInst u_pattern_table.u_bank1.u_macro]
    foreach inst [$block getInsts] {
      if {[string match SDFH* [[$inst getMaster] getName]]} break
    }
    $inst setLocation [expr {[[$macro getBBox] xMin] - [[$inst getMaster] getWidth]}] [[$macro getBBox] yMin]
  }
  plain_flop {
    # One scan flop back to a plain flop
    foreach inst [$block getInsts] {
      if {[string match SDFHx1* [[$inst getMaster] getName]]} break
    }
    set master [[ord::get_db] findMaster [regsub {^SDFHx1} [[$inst getMaster] getName] DFFHQNx1]]
    set nets {}
    foreach pin {CLK D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    set name [$inst getName]
    set location [$inst getLocation]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $master $name]
    foreach pin {CLK D QN} { [$inst findITerm $pin] connect [dict get $nets $pin] }
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
  }
  wire_on_m8 {
    # A signal wire on M8, above the signal layers
    set wire [odb::dbWire_create [[$block findBTerm pf_valid] getNet]]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    $encoder newPath [[[ord::get_db] getTech] findLayer M8] ROUTED
    $encoder addPoint 1000 1000
    $encoder addPoint 1000 5000
    $encoder end
  }
  skipped_flop {
    # One scan flop left out of its chain: the next flop reads the scan input of the one skipped.
    # The first flop that drives the next one's SI directly is taken, since repair can buffer a link.
    set follower ""
    foreach inst [$block getInsts] {
      if {![string match SDFH* [[$inst getMaster] getName]]} continue
      foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} { set follower $iterm }
      }
      if {$follower ne ""} break
    }
    if {$follower eq ""} { error "floorplan_faults: no scan flop drives the next one's SI directly" }
    set skipped_source [[$inst findITerm SI] getNet]
    $follower disconnect
    $follower connect $skipped_source
  }
  missing_lockup {
    # A lockup latch taken out: the ctrl flop before it feeds the core flop after it directly
    foreach inst [$block getInsts] {
      if {[string match scan_lockup_* [$inst getName]]} break
    }
    set source [[$inst findITerm D] getNet]
    set loads {}
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
      if {[$iterm getInst] ne $inst} { lappend loads $iterm }
    }
    odb::dbInst_destroy $inst
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $source
    }
  }
  default {
    error "floorplan_faults: unknown fault $fault"
  }
}
write_db $::env(FAULT_ODB)
