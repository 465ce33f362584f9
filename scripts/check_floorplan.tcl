# Floorplan and scan check

set placed_file $::env(PLACED_ODB)
set scan_file $::env(SCAN_ODB)
set variant $::env(VARIANT)

# Targets by outline revision. The base keeps macros out of the eastern 6%, which the strip gives up.
# The strip's pins are also held to the base's.
set targets {
  base  {utilization 50.0 south_fraction 0.85 east_reserve 0.06 base_pins 0}
  strip {utilization 55.0 south_fraction 0.90 east_reserve 0.0 base_pins 1}
}
if {![dict exists $targets $variant]} { error "check_floorplan: unknown variant $variant" }
set utilization_target [dict get $targets $variant utilization]
set south_fraction [dict get $targets $variant south_fraction]
set east_reserve [dict get $targets $variant east_reserve]
set base_pins [dict get $targets $variant base_pins]

# The outline is snapped to whole rows and sites, which moves the utilization by less than 0.1 points
set utilization_tolerance 0.5
set aspect_range {1.35 1.65}
set channel_min 3.0
set keepout_min 1.0

set failures 0
proc report {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

puts "check_floorplan: reading $placed_file"
read_db $placed_file
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
lassign $core_box core_left core_bottom core_right core_top
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}

# Starting utilization: scan netlist cell area over the core outside the macros
puts "check_floorplan: reading $scan_file"
set scan_db [odb::dbDatabase_create]
odb::read_db $scan_db $scan_file
set cell_area 0.0
set scan_dbu [[[$scan_db getChip] getBlock] getDbUnitsPerMicron]
foreach inst [[[$scan_db getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $scan_dbu / $scan_dbu}]
  }
}
set macro_area 0.0
foreach inst $macros {
  set box [$inst getBBox]
  set macro_area [expr {$macro_area + [um [$box getDX]] * [um [$box getDY]]}]
}
set utilization [expr {100.0 * $cell_area / ($core_width * $core_height - $macro_area)}]
report utilization [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
  [format "%.2f%% of the core outside the macros, target %.1f +- %.1f" $utilization $utilization_target $utilization_tolerance]

# Outline: west edge short, about 1.5 to 1
set aspect [expr {$core_width / $core_height}]
report outline [expr {$aspect >= [lindex $aspect_range 0] && $aspect <= [lindex $aspect_range 1]}] \
  [format "core %.3f x %.3f um, aspect %.3f" $core_width $core_height $aspect]

# Macros: upright, in a row along the north or south edge, clear of the east reserve. A macro may
# stand up to one M4 pitch off the edge, which puts its pins on the tracks.
set track_snap [[[[ord::get_db] getTech] findLayer M4] getPitch]
set bad {}
foreach inst $macros {
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {$orient ni {R0 MY} || (abs([$box yMin] - [$core yMin]) > $track_snap && abs([$box yMax] - [$core yMax]) > $track_snap)
      || [$box xMax] > [$core xMax] - $east_reserve * [$core dx] + 0.5
      || [$box xMin] < [$core xMin]} {
    lappend bad "[$inst getName] $orient"
  }
}
report macros:rows [expr {![llength $bad]}] \
  "[llength $macros] macros, upright on the north and south edges, west of the east [expr {100 * $east_reserve}]%: [join $bad {, }]"

# Macros: the signal pins face open core, or the pins of the other macro of a pair across a channel
set bad {}
foreach inst $macros {
  set box [$inst getBBox]
  set facing_west [expr {[$inst getOrient] eq "R0"}]
  set pin_edge [um [expr {$facing_west ? [$box xMin] : [$box xMax]}]]
  set open [expr {$facing_west ? $pin_edge - $core_left : $core_right - $pin_edge}]
  set neighbour ""
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other eq $inst || [$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} continue
    set distance [expr {$facing_west ? $pin_edge - [um [$other_box xMax]] : [um [$other_box xMin]] - $pin_edge}]
    if {$distance >= 0 && $distance < $open} {
      set open $distance
      set neighbour $other
    }
  }
  set faces_back [expr {$neighbour ne "" && ([$neighbour getOrient] eq "R0") != $facing_west}]
  if {$open < $channel_min || ($neighbour ne "" && !$faces_back)} {
    lappend bad [format "%s %.2f um" [$inst getName] $open]
  }
}
report macros:pins_facing_logic [expr {![llength $bad]}] \
  "every pin edge faces open core or its partner's pins across at least $channel_min um: [join $bad {, }]"

# Macros: every signal pin centred on an M4 track and an M5 track, where the router can reach it
set tech [[ord::get_db] getTech]
set m4_tracks [lrange [[$block findTrackGrid [$tech findLayer M4]] getGridY] 0 1]
set m5_tracks [lrange [[$block findTrackGrid [$tech findLayer M5]] getGridX] 0 1]
set bad {}
set pin_count 0
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
    incr pin_count
    set box [$iterm getBBox]
    set y_offset [expr {(([$box yMin] + [$box yMax]) / 2 - [lindex $m4_tracks 0]) % ([lindex $m4_tracks 1] - [lindex $m4_tracks 0])}]
    set x_offset [expr {(([$box xMin] + [$box xMax]) / 2 - [lindex $m5_tracks 0]) % ([lindex $m5_tracks 1] - [lindex $m5_tracks 0])}]
    if {$x_offset || $y_offset} { lappend bad "[$inst getName]/[[$iterm getMTerm] getName]" }
  }
}
report macros:pins_on_tracks [expr {$pin_count > 0 && ![llength $bad]}] \
  "$pin_count macro pins, [llength $bad] off the M4 and M5 tracks: [join [lrange $bad 0 4] {, }]"

# Macros: keep-outs free of standard cells
set halos {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend halos [list [$inst getName] [list [expr {[um [$box xMin]] - $keepout_min}] [expr {[um [$box yMin]] - $keepout_min}] \
    [expr {[um [$box xMax]] + $keepout_min}] [expr {[um [$box yMax]] + $keepout_min}]]]
}
set bad {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  set cell [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  foreach halo $halos {
    if {[overlaps $cell [lindex $halo 1]]} { lappend bad "[$inst getName] in [lindex $halo 0]" }
  }
}
report macros:keepout [expr {![llength $bad]}] \
  "no cell within $keepout_min um of a macro: [join [lrange $bad 0 4] {, }]"

# Pins by edge and layer
set edges {}
set wrong_edge {}
set wrong_layer {}
set supply_layers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set supply [expr {[[$bterm getNet] getSigType] in {POWER GROUND}}]
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      if {$supply} {
        dict set supply_layers $layer 1
        continue
      }
      set x [um [expr {([$shape xMin] + [$shape xMax]) / 2}]]
      set y [um [expr {([$shape yMin] + [$shape yMax]) / 2}]]
      set edge [expr {$x <= 0.5 ? "west" : $x >= $die_width - 0.5 ? "east" : $y <= 0.5 ? "south" : $y >= $die_height - 0.5 ? "north" : "inside"}]
      dict lappend edges $edge $name
      set expected south
      if {[string match acc_* $name]} { set expected west_south }
      if {[string match pf_* $name]} { set expected west_north }
      if {[string match ev_* $name]} { set expected east }
      set found $edge
      if {$edge eq "west"} { set found [expr {$y < $die_height / 2 ? "west_south" : "west_north"}] }
      if {$found ne $expected} { lappend wrong_edge "$name $found" }
      if {$edge eq "south" && $x > $south_fraction * $die_width} { lappend wrong_edge [format "%s at %.2f" $name $x] }
      set direction [[$shape getTechLayer] getDirection]
      set routing [[$shape getTechLayer] getRoutingLevel]
      if {$routing > 7 || ($edge in {west east} && $direction ne "HORIZONTAL") || ($edge eq "south" && $direction ne "VERTICAL")} {
        lappend wrong_layer "$name $layer"
      }
    }
  }
}
report pins:north [expr {![dict exists $edges north] && ![dict exists $edges inside]}] \
  "no signal pin on the north edge or inside the die"
report pins:sides [expr {![llength $wrong_edge]}] \
  [format "acc_ west south, pf_ west north, ev_ east, the rest south west of %.3f um: %s" \
    [expr {$south_fraction * $die_width}] [join [lrange $wrong_edge 0 4] {, }]]
report pins:layers [expr {![llength $wrong_layer]}] \
  "horizontal metal west and east, vertical south, none above M7: [join [lrange $wrong_layer 0 4] {, }]"
report pins:supply [expr {[dict keys $supply_layers] eq "M9"}] "supply pins on [dict keys $supply_layers]"

# Pins against the base: west and south pins in the same shapes on the same layers, east pins in
# the same order and on the same layers at this outline's east edge
if {$base_pins} {
  proc pin_shapes {block} {
    set shapes {}
    foreach bterm [$block getBTerms] {
      if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
      foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
          dict lappend shapes [$bterm getName] [list [[$shape getTechLayer] getName] \
            [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
    return $shapes
  }
  proc east_order {shapes die_right dbu} {
    set east {}
    dict for {name boxes} $shapes {
      lassign [lindex $boxes 0] layer x0 y0 x1 y1
      if {$die_right - ($x0 + $x1) / 2 <= $dbu / 2} { lappend east [list $name $layer [expr {($y0 + $y1) / 2}]] }
    }
    return [lsort -integer -index 2 $east]
  }
  set dbu [$block getDbUnitsPerMicron]
  set shapes [pin_shapes $block]
  if {![info exists ::env(BASE_FLOORPLAN_ODB)] || ![file exists $::env(BASE_FLOORPLAN_ODB)]} {
    report pins:base false "no base database to compare with (BASE_FLOORPLAN_ODB)"
    report pins:east_order false "no base database to compare with (BASE_FLOORPLAN_ODB)"
  } else {
    puts "check_floorplan: reading $::env(BASE_FLOORPLAN_ODB)"
    set base_db [odb::dbDatabase_create]
    odb::read_db $base_db $::env(BASE_FLOORPLAN_ODB)
    set base_block [[$base_db getChip] getBlock]
    set base_right [[$base_block getDieArea] xMax]
    set base_shapes [pin_shapes $base_block]
    set base_east [east_order $base_shapes $base_right $dbu]
    set east [east_order $shapes [$die xMax] $dbu]
    set east_names [lmap pin $east {lindex $pin 0}]

    # West and south pins exactly as in the base
    set moved {}
    dict for {name boxes} $base_shapes {
      if {$name in [lmap pin $base_east {lindex $pin 0}]} continue
      if {![dict exists $shapes $name] || [dict get $shapes $name] ne $boxes} { lappend moved $name }
    }
    report pins:base [expr {![llength $moved]}] \
      "[expr {[dict size $base_shapes] - [llength $base_east]}] west and south pins as in the base: [join [lrange $moved 0 4] {, }]"

    # East pins in the base's order and on its layers
    set wrong {}
    foreach pin $east base_pin $base_east {
      if {[lrange $pin 0 1] ne [lrange $base_pin 0 1]} { lappend wrong "[lrange $pin 0 1] for [lrange $base_pin 0 1]" }
    }
    report pins:east_order [expr {[llength $east] > 0 && ![llength $wrong]}] \
      [format "%d east pins at x = %.3f um in the base's order and layers: %s" [llength $east] \
        [um [$die xMax]] [join [lrange $wrong 0 4] {, }]]
  }
}

# Routing layers: the flow's settings and any wire already in the database
report routing:settings [expr {$::env(MIN_ROUTING_LAYER) eq "M2" && $::env(MAX_ROUTING_LAYER) eq "M7"}] \
  "signal layers $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
set high {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  while {[$decoder next] != $::odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > 7} { lappend high [$net getName]; break }
  }
}
report routing:wires [expr {![llength $high]}] "no signal wire above M7: [join [lrange $high 0 4] {, }]"

# Scan: every flop an SDFH whose SE reaches scan_en through buffers only
set scan_enable [[$block findBTerm scan_en] getNet]
set flops 0
set plain {}
set unreached {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set lockup [expr {[string match DLLx1* $master_name] && [string match scan_lockup_* [$inst getName]]}]
  if {[regexp {^(DFF|DHL|DLL|SDFL)} $master_name] && !$lockup} { lappend plain "[$inst getName] $master_name" }
  if {![string match SDFH* $master_name]} continue
  incr flops
  set net [[$inst findITerm SE] getNet]
  while {$net ne "NULL" && $net ne $scan_enable} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} { set net NULL; break }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$net eq "NULL" || [[$inst findITerm SI] getNet] eq "NULL"} { lappend unreached [$inst getName] }
}
report scan:flops [expr {$flops > 0 && ![llength $plain]}] "$flops scan flops, [llength $plain] others: [join [lrange $plain 0 4] {, }]"
report scan:enable [expr {![llength $unreached]}] "SE on scan_en and SI driven: [join [lrange $unreached 0 4] {, }]"

# Scan chains: from each scan_out back to its own scan_in through buffers, scan flops (SI from
# QN) and lockup latches (D to Q) only. Every scan flop is on exactly one chain, the chains are
# within one flop of each other in length, and a lockup latch stands wherever the clock changes
# between the ctrl gate's branch and the rest.
set chain_count 8
set ctrl_clock [[[$block findInst u_ctrl_clock_gate.u_icg] findITerm GCLK] getNet]
proc clock_group {inst} {
  global ctrl_clock
  return [expr {[[$inst findITerm CLK] getNet] eq $ctrl_clock ? "ctrl" : "core"}]
}
set on_chain {}
set chain_faults {}
set lengths {}
set lockups 0
set orders {}
for {set i 0} {$i < $chain_count} {incr i} {
  set bterm [$block findBTerm "scan_out\[$i\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { lappend chain_faults "scan_out\[$i\] missing"; continue }
  set net [$bterm getNet]
  set length 0
  set next_group ""
  set ended ""
  set order {}
  while {$ended eq ""} {
    set port_in ""
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "INPUT"} { set port_in [$term getName] }
    }
    if {$port_in ne ""} { set ended $port_in; break }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { set ended "an undriven net [$net getName]"; break }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master_name]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match SDFH* $master_name] && [[$driver getMTerm] getName] eq "QN"} {
      if {[dict exists $on_chain [$inst getName]]} { set ended "[$inst getName] a second time"; break }
      dict set on_chain [$inst getName] $i
      set order [linsert $order 0 [string map {\\ ""} [$inst getName]]]
      set group [clock_group $inst]
      if {$next_group ne "" && $next_group ne $group} {
        lappend chain_faults "chain $i passes from [$inst getName] ($group) to $next_group without a lockup"
      }
      set next_group $group
      incr length
      set net [[$inst findITerm SI] getNet]
    } elseif {[string match DLLx1* $master_name] && [[$driver getMTerm] getName] eq "Q"} {
      incr lockups
      set order [linsert $order 0 [string map {\\ ""} [$inst getName]]]
      set next_group ""
      set net [[$inst findITerm D] getNet]
    } else {
      set ended "$master_name [$inst getName]"
    }
    if {$net eq "NULL"} { set ended "an unconnected pin"; break }
  }
  if {$ended ne "scan_in\[$i\]"} { lappend chain_faults "scan_out\[$i\] leads back to $ended, not scan_in\[$i\]" }
  lappend lengths $length
  dict set orders $i $order
}
set off_chain [expr {$flops - [dict size $on_chain]}]
if {$off_chain} { lappend chain_faults "$off_chain scan flops on no chain" }
set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : 0}]
if {$spread > 1} { lappend chain_faults "chain lengths differ by $spread" }
report scan:chains [expr {![llength $chain_faults]}] \
  "$chain_count chains of [join $lengths /] flops, $lockups lockup latches: [join [lrange $chain_faults 0 4] {; }]"

# Scan order: the strip keeps the base's chains cell for cell, as scan_chains.json lists them
if {$base_pins} {
  if {![info exists ::env(SCAN_CHAINS)] || ![file exists $::env(SCAN_CHAINS)]} {
    report scan:order false "no chain order to compare with (SCAN_CHAINS)"
  } else {
    set chains_file [open $::env(SCAN_CHAINS)]
    set chains_text [read $chains_file]
    close $chains_file
    set changed {}
    foreach line [split $chains_text \n] {
      if {![regexp {"index": (\d+),} $line -> index]} continue
      set listed [lmap {- name} [regexp -all -inline {"inst": "([^"]+)"} $line] {set name}]
      if {![dict exists $orders $index] || [dict get $orders $index] ne $listed} { lappend changed $index }
    }
    report scan:order [expr {[dict size $orders] == $chain_count && ![llength $changed]}] \
      "$chain_count chains in the order of $::env(SCAN_CHAINS): [join $changed {, }]"
  }
}

if {$failures} {
  puts "FLOORPLAN CHECK FAIL ($failures)"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
