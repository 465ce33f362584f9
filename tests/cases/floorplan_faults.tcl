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

switch $fault {
  north_pin {
    # An output on the north edge
    move_pin pf_valid [expr {[$die xMax] / 2}] [$die yMax]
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
    # One scan flop left out of its chain: the next flop reads the scan input of the one skipped
    foreach inst [$block getInsts] {
      if {[string match SDFH* [[$inst getMaster] getName]]} break
    }
    set skipped_source [[$inst findITerm SI] getNet]
    set follower ""
    foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} { set follower $iterm }
    }
    if {$follower eq ""} { error "floorplan_faults: [$inst getName] drives no SI directly" }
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
