# Scan chain stitching by location, after global placement
#
# Eight chains, scan_in[i] to scan_out[i]. The scan flops are split by x into eight strips of
# equal count, and the strips go to the chains in the x order of their scan_in pins. Inside a
# strip the chain climbs the western half from south to north and comes down the eastern half,
# so that it starts and ends near the south edge where the scan pins are.
#
# The ctrl flops (clocked through the ctrl clock gate) open their strip's chain as one block,
# and a lockup latch, clocked by the last ctrl flop's clock, hands the chain over to the core
# flops. Every other clock-gate branch is a leaf gate of the core tree beside its registers.
#
# SDFH has only QN, so each stage inverts the shifted data; a lockup latch does not.
# The chain order goes to scan_chains.json in the results folder, and the stitched netlist
# to 3_3_scan_stitched.v, so that a later outline can start from the same chains.

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 8

proc scan_error {message} {
  error "scan_stitch: $message"
}

proc inst_location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_buffer {inst} {
  return [regexp {^BUFx} [[$inst getMaster] getName]]
}

# The net that a scan input port reaches through its port buffer. The flow buffers only the ports
# that had loads, so the scan inputs get their buffer here, beside the pin.
proc scan_in_net {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { scan_error "port $port is missing or unconnected" }
  set net [$bterm getNet]
  if {![llength [$net getITerms]]} {
    set base [string map {\[ _ \] ""} [$bterm getName]]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] ${base}_buffer]
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {max([$box yMax], [[$block getCoreArea] yMin])}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block ${base}_buffered]
    [$buffer findITerm Y] connect $net
    return $net
  }
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_buffer $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal]} { set next [$out getNet] }
        }
      }
    }
    if {$next eq "" || $next eq "NULL"} { return $net }
    set net $next
  }
}

# The load that joins a scan output port to the tie cell that holds it low:
# returns {tie_net load}, where load is the port's bterm or a port buffer's input iterm
proc scan_out_load {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { scan_error "port $port is missing or unconnected" }
  set load $bterm
  set net [$bterm getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { scan_error "$port has no driver" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^TIELO} $master]} { return [list $net $load] }
    if {![is_buffer $inst]} { scan_error "$port is driven by $master [$inst getName], not a tie cell" }
    set load [$inst findITerm A]
    set net [$load getNet]
  }
}

# The output pin that drives a net, looking through buffers
proc source_through_buffers {net} {
  while {1} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} { return $driver }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# Scan flops and their clock group
set ctrl_gate [$block findInst u_ctrl_clock_gate.u_icg]
if {$ctrl_gate eq "NULL"} { scan_error "the ctrl clock gate u_ctrl_clock_gate.u_icg is missing" }
set ctrl_clock [[$ctrl_gate findITerm GCLK] getNet]
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^SDFH} $master]} continue
  set si [$inst findITerm SI]
  set qn [$inst findITerm QN]
  if {[source_through_buffers [$si getNet]] ne $qn} { scan_error "[$inst getName] is stitched already" }
  set group [expr {[[$inst findITerm CLK] getNet] eq $ctrl_clock ? "ctrl" : "core"}]
  lassign [inst_location $inst] x y
  lappend flops [list $inst $x $y $group]
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} { scan_error "only $flop_count scan flops" }

# Scan pins in x order
proc pin_x {block port} {
  set bterm [$block findBTerm $port]
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}
set chain_ports {}
for {set i 0} {$i < $chain_count} {incr i} {
  lappend chain_ports [list $i [pin_x $block "scan_in\[$i\]"]]
}
set chain_ports [lsort -integer -index 1 $chain_ports]

# Strips of equal count by x
set by_x [lsort -integer -index 1 $flops]
set chains {}
for {set strip 0} {$strip < $chain_count} {incr strip} {
  set first [expr {$strip * $flop_count / $chain_count}]
  set last [expr {($strip + 1) * $flop_count / $chain_count - 1}]
  set members [lrange $by_x $first $last]
  set ctrl_members {}
  set core_members {}
  foreach flop $members {
    if {[lindex $flop 3] eq "ctrl"} { lappend ctrl_members $flop } else { lappend core_members $flop }
  }

  # Up the western half, down the eastern half
  set half [expr {[llength $core_members] / 2}]
  set west [lsort -integer -increasing -index 2 [lrange $core_members 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 2 [lrange $core_members $half end]]
  set order [concat [lsort -integer -increasing -index 2 $ctrl_members] $west $east]
  lappend chains [list [lindex $chain_ports $strip 0] $order [llength $ctrl_members]]
}

# Stitch
set site_flavor {L LVT R RVT SL SLVT}
set lockups 0
set buffers 0
set json_chains {}
foreach chain $chains {
  lassign $chain index order ctrl_count
  set net [scan_in_net $block "scan_in\[$index\]"]
  set previous_group ""
  set previous ""
  set cells {}
  foreach flop $order {
    lassign $flop inst x y group
    if {$previous ne "" && $group ne $previous_group} {
      # Lockup latch, transparent while the launching clock is low
      set launch_master [[$previous getMaster] getName]
      regexp {_ASAP7_75t_(\w+)$} $launch_master -> flavor
      set latch_master [$db findMaster DLLx1_ASAP7_75t_$flavor]
      if {$latch_master eq "NULL"} { scan_error "no DLLx1 in flavor $flavor" }
      set latch [odb::dbInst_create $block $latch_master scan_lockup_$index\_$lockups]
      lassign [inst_location $previous] lx ly
      $latch setLocation $lx $ly
      $latch setPlacementStatus PLACED
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm D] connect $net
      set net [odb::dbNet_create $block scan_lockup_$index\_$lockups\_q]
      [$latch findITerm Q] connect $net
      lappend cells [list [$latch getName] lockup]
      incr lockups
    }
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set net [[$inst findITerm QN] getNet]
    lappend cells [list [$inst getName] flop]
    set previous $inst
    set previous_group $group
  }

  # The last QN drives the scan output through a new buffer in place of the tie cell
  lassign [scan_out_load $block "scan_out\[$index\]"] tie_net load
  $load disconnect
  set out_net [odb::dbNet_create $block scan_out_chain_$index]
  $load connect $out_net
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] scan_out_buffer_$index]
  lassign [inst_location $previous] lx ly
  $buffer setLocation $lx $ly
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out_net
  incr buffers

  # Drop the tie cell once nothing reads its net
  set readers 0
  foreach iterm [$tie_net getITerms] {
    if {[$iterm isInputSignal]} { incr readers }
  }
  incr readers [llength [$tie_net getBTerms]]
  if {$readers == 0} {
    foreach iterm [$tie_net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tie_net
  }

  set items {}
  foreach cell $cells {
    # The database escapes the brackets of flattened names, which JSON and Verilog do not
    set name [string map {\\ ""} [lindex $cell 0]]
    lappend items [format {{"inst": "%s", "kind": "%s"}} $name [lindex $cell 1]]
  }
  lappend json_chains [format {{"index": %d, "scan_in": "scan_in[%d]", "scan_out": "scan_out[%d]", "ctrl_flops": %d, "cells": [%s]}} \
    $index $index $index $ctrl_count [join $items {, }]]
  puts [format "scan_stitch: chain %d has %d flops (%d ctrl), %d cells" $index [llength $order] $ctrl_count [llength $cells]]
}
puts "scan_stitch: $flop_count flops in $chain_count chains, $lockups lockup latches, $buffers output buffers"

set out [open $::env(RESULTS_DIR)/scan_chains.json w]
puts $out "{\"generator\": \"flow/scripts/scan_stitch.tcl\", \"inverting\": \"SDFH (QN)\", \"chains\": \[\n  [join $json_chains ",\n  "]\n\]}"
close $out
write_verilog $::env(RESULTS_DIR)/3_3_scan_stitched.v
