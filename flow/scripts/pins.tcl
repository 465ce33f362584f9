# Pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_middle [expr {($core_bottom + $core_top) / 2}]

# Port names in the order given, bus bits from 0 up
proc ports {args} {
  set found {}
  foreach pattern $args {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
      set name [$bterm getName]
      if {[string match $pattern $name] && $name ni $found} {
        regexp {^(.*?)(?:\[(\d+)\])?$} $name -> base bit
        lappend matched [list $base [expr {$bit eq "" ? -1 : $bit}] $name]
      }
    }
    if {![llength $matched]} { error "pins: no port matches $pattern" }
    foreach entry [lsort -index 0 [lsort -integer -index 1 $matched]] {
      lappend found [lindex $entry 2]
    }
  }
  return $found
}

# Spread pins evenly along one edge between two coordinates
proc spread {names edge layer from to} {
  set count [llength $names]
  set pitch [expr {($to - $from) / $count}]
  if {$pitch < 0.192} {
    error [format "pins: %d pins need more than %.1f um of the %s edge" $count [expr {$to - $from}] $edge]
  }
  set block [ord::get_db_block]
  set die_width [expr {double([[$block getDieArea] xMax]) / [$block getDbUnitsPerMicron]}]
  set position [expr {$from + $pitch / 2}]
  foreach name $names {
    switch $edge {
      west  { set location [list 0 $position] }
      east  { set location [list $die_width $position] }
      south { set location [list $position 0] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
}

# West: access in on the southern half, prefetch out on the northern half
set access [ports acc_valid acc_hit acc_prefetched acc_core* acc_pc* acc_addr*]
set prefetch [ports pf_ready pf_valid pf_low pf_core* pf_addr*]
spread $access west M4 [expr {$core_bottom + 1}] [expr {$core_middle - 1}]
spread $prefetch west M4 [expr {$core_middle + 1}] [expr {$core_top - 1}]

# East: eviction notices across the logic band between the macro rows
set band_bottom $core_bottom
set band_top $core_top
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set south_row [expr {[$box yMax] < ([$core yMin] + [$core yMax]) / 2}]
  if {$south_row} { set band_bottom [expr {max($band_bottom, double([$box yMax]) / $dbu)}] }
  if {!$south_row} { set band_top [expr {min($band_top, double([$box yMin]) / $dbu)}] }
}
spread [ports ev_valid ev_used ev_addr*] east M4 [expr {$band_bottom + 1}] [expr {$band_top - 1}]

# South: control, scan and AXI under the west band, the AXI end nearest its logic
set south [ports rst_core_n rst_ctrl_n clk_ctrl_en scan_en scan_in* scan_out* \
  s_axi_aw* s_axi_w* s_axi_b* s_axi_ar* s_axi_r*]
spread $south south M5 [expr {$core_left + 1}] [expr {$core_left + $::env(WEST_BAND) - 1}]

# Place clk_core in the south-row channel nearest the middle of the edge
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMax] < ([$core yMin] + [$core yMax]) / 2} {
    lappend macros [list [expr {double([[$inst getBBox] xMin]) / $dbu}] [expr {double([[$inst getBBox] xMax]) / $dbu}]]
  }
}
set macros [lsort -real -index 0 $macros]
set south_limit [expr {$::env(SOUTH_PIN_LIMIT) * $die_width}]
set best {}
foreach left [lrange $macros 0 end-1] right [lrange $macros 1 end] {
  set gap_start [lindex $left 1]
  set gap_end [lindex $right 0]
  set centre [expr {($gap_start + $gap_end) / 2}]
  if {$gap_end - $gap_start < 2 || $centre > $south_limit} continue
  set distance [expr {abs($centre - $die_width / 2)}]
  if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $centre] }
}
if {$best eq ""} { error "pins: no south-row channel for clk_core" }
place_pin -pin_name clk_core -layer M5 -location [list [lindex $best 1] 0] -force_to_die_boundary
puts [format "pins: clk_core at %.3f of a %.3f um edge" [lindex $best 1] $die_width]

# Every signal port placed
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "pins: [$bterm getName] has no place"
  }
}
