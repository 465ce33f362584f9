# Useful skew: registers clocked later where the tree's repair stops short
#
# pf_ready arrives 590 ps into the 909 ps cycle, counted from a register at the core clock's mean
# arrival, and its paths into the issue queue's head pointer and staged line take six levels of
# logic. On release-22ca9d3's tree (the same database as 72c58c0's) those were the design's worst
# setup endpoints after the repair: head[7] at +16.5 ps at SS against the 40 ps margin, every cell
# on its path SLVT, and 40 staged-line, head and AXI read-data endpoints under the margin. After two
# ECO rounds head[7] missed by 1.0 ps at SS in signoff, where the ECO's repair had stopped at
# +10.1 ps (RSZ-0062). The paths that head[7] launches held 191.8 ps at the tree.
#
# So a register whose setup stays under the margin after the repair, and whose launched paths,
# whose hold at D and whose clock arrival have room for one buffer's delay (step, ps), is clocked
# later: its clock pin moves behind a buffer of its own, placed among the registers of its leaf
# net that take the step and fed from that net. A register on a port path may end at most
# port_limit ps after the clock's mean at any corner, since signoff holds those registers within
# 5% of the period of the mean (45.45 ps) and the route moved their arrivals by up to 16 ps from
# the tree's estimate (release-22ca9d3: +38.7 ps at the tree, 22.2 ps in signoff). Hold at the
# scan input is left to the repair that follows, whose buffers there don't touch the functional
# paths. Each step is kept only where it raised the worst setup slack into every register of its
# group, and left their launched paths and hold at D at or over the margins; otherwise it is taken
# back.

source /opt/signoff/sdc.tcl
source $::env(PROJECT_DIR)/flow/scripts/port_paths.tcl

# Worst slack of the paths of one kind (max or min) from or to the given pins; 1e9 with none
proc late_worst_slack {side pins delay} {
  if {![llength $pins]} { return 1e9 }
  set paths [find_timing_paths -$side $pins -path_delay $delay]
  if {![llength $paths]} { return 1e9 }
  return [get_property [lindex $paths 0] slack]
}

proc late_pins {inst names} {
  set pins {}
  foreach name $names {
    set pin [get_pins -quiet "[$inst getName]/$name"]
    if {[llength $pin]} { lappend pins $pin }
  }
  return $pins
}

# {setup launch hold} of a register: worst setup slack into D and SI, of the paths from its clock
# pin, and worst hold slack into D
proc late_slacks {inst} {
  return [list [late_worst_slack to [late_pins $inst {D SI}] max] \
    [late_worst_slack from [late_pins $inst CLK] max] [late_worst_slack to [late_pins $inst D] min]]
}

# {register {corner {offset_ps scale}}}: each register's clock arrival against its clock's mean, and
# that mean against the mean at the slowest corner
proc late_offsets {} {
  set offsets [dict create]
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    set sums [dict create]
    set counts [dict create]
    dict for {pin corners} $pins {
      dict for {corner time} $corners {
        dict incr counts $corner
        dict set sums $corner [expr {([dict exists $sums $corner] ? [dict get $sums $corner] : 0) + $time}]
      }
    }
    # A buffer's delay scales with the corner as the tree's insertion does
    set slowest [tcl::mathfunc::max {*}[dict values [dict map {corner sum} $sums { expr {$sum / [dict get $counts $corner]} }]]]
    dict for {pin corners} $pins {
      set name [string map {\\ ""} [get_full_name [$pin instance]]]
      dict for {corner time} $corners {
        set mean [expr {[dict get $sums $corner] / [dict get $counts $corner]}]
        dict set offsets $name $corner [list [expr {($time - $mean) * 1e12}] [expr {$mean / $slowest}]]
      }
    }
  }
  return $offsets
}

proc delay_late_registers {margin hold_margin master_name step port_limit} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { error "delay_late_registers: no master $master_name" }

  # The paths of one search are gone once the next search starts, so the registers come first
  sta::worst_slack_cmd max
  set candidates {}
  set seen [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
    # An output port ends a path on the top instance, which has no database instance
    if {[catch {sta::sta_to_db_inst [[[$path vertex] pin] instance]} inst] || $inst eq "NULL" || $inst eq ""} continue
    if {[dict exists $seen [$inst getName]]} continue
    dict set seen [$inst getName] 1
    if {[[$inst getMaster] isBlock] || ![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} continue
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL" || [$clock getSigType] ne "CLOCK"} continue
    lappend candidates $inst
  }

  set port_registers [port_path_registers]
  set offsets [late_offsets]
  set groups [dict create]
  set before [dict create]
  foreach inst $candidates {
    set name [string map {\\ ""} [$inst getName]]
    lassign [late_slacks $inst] setup launch hold
    set reason ""
    if {$launch < $margin + $step} { set reason "launch" }
    if {$hold < $hold_margin + $step} { set reason "hold" }
    if {[dict exists $port_registers $name] && [dict exists $offsets $name]} {
      dict for {corner entry} [dict get $offsets $name] {
        lassign $entry offset scale
        if {$offset + $step * $scale > $port_limit} { set reason [format "port register at %+.1f ps at %s" $offset $corner] }
      }
    }
    if {$reason ne ""} {
      puts [format "delay_late_registers: %s stays (%s): setup %.1f, launch %.1f, hold %.1f ps" $name $reason $setup $launch $hold]
      continue
    }
    dict set before [$inst getName] [list $setup $launch $hold]
    dict lappend groups [[$inst findITerm CLK] getNet] $inst
  }
  puts "delay_late_registers: [llength $candidates] registers under $margin ps, [dict size $before] with room on [dict size $groups] clock nets"

  # One buffer a group, among its registers
  set inserted {}
  dict for {leaf insts} $groups {
    set sx 0
    set sy 0
    foreach inst $insts {
      set box [$inst getBBox]
      set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2}]
      set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2}]
    }
    set base "[$leaf getName]_late"
    set buffer [odb::dbInst_create $block $master ${base}_buffer]
    $buffer setLocation [expr {int($sx / [llength $insts])}] [expr {int($sy / [llength $insts])}]
    $buffer setPlacementStatus PLACED
    set late [odb::dbNet_create $block $base]
    $late setSigType CLOCK
    [$buffer findITerm A] connect $leaf
    [$buffer findITerm Y] connect $late
    foreach inst $insts {
      [$inst findITerm CLK] disconnect
      [$inst findITerm CLK] connect $late
    }
    lappend inserted [list $leaf $buffer $late $insts]
  }
  if {![llength $inserted]} { return 0 }
  detailed_placement
  estimate_parasitics -placement

  # Keep a step only where it helped and broke nothing
  set kept 0
  set taken_back 0
  foreach entry $inserted {
    lassign $entry leaf buffer late insts
    set good 1
    foreach inst $insts {
      lassign [dict get $before [$inst getName]] setup launch hold
      lassign [late_slacks $inst] new_setup new_launch new_hold
      puts [format "delay_late_registers: %s setup %.1f to %.1f, launch %.1f to %.1f, hold %.1f to %.1f ps" \
        [$inst getName] $setup $new_setup $launch $new_launch $hold $new_hold]
      if {$new_setup <= $setup || $new_launch < $margin || $new_hold < $hold_margin} { set good 0 }
    }
    if {$good} { incr kept; continue }
    foreach inst $insts {
      [$inst findITerm CLK] disconnect
      [$inst findITerm CLK] connect $leaf
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $late
    incr taken_back
  }
  if {$taken_back} { estimate_parasitics -placement }
  puts "delay_late_registers: $kept clock nets stepped later, $taken_back taken back"
  return $kept
}
