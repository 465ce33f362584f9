# Useful skew in the ECO's slow session: registers clocked later where its setup repair stops short
#
# In release-bd7f178 the base's second ECO round repaired setup at SS to +4.1 ps by its own count and
# stopped there (RSZ-0062), on the paths from pf_ready into the issue queue's head pointer; its route
# took the rest, and signoff read -4.0 ps at SS into head[3]. That register's capture clock came
# 47.3 ps before the clock of the input delay's reference register, and a third round stopped in its
# setup repair (RSZ-0074). The tree stage steps such registers (flow/scripts/clock_registers_late.tcl)
# from its estimate of the wires; on the routed design their setup can fall under the margin after
# the tree's step was decided.
#
# So, after the session's setup repair, a register whose setup into D or SI is still under margin
# (ps), whose launched paths and hold at D have room for step (ps), and which, on a port path, ends
# at most port_limit ps after its clock's mean at this corner, moves behind a buffer of its own, one
# for the registers of each leaf net, placed among them and fed from that net. The same rules as the
# tree stage's pick them (the procedures of clock_registers_late.tcl). The step is not timed in the
# session: its nets have no extraction until the route. The hold repair that follows in the session,
# and the fast session, which estimates the new clock nets from the placement, repair what it costs
# at D and SI, and the next round's slow session or signoff reads it routed. suffix makes the new
# names unique in the design, since the tree stage names its own buffers after the leaf nets.
# The selection and the buffer repeat those of delay_late_registers in clock_registers_late.tcl;
# the tree stage keeps its own copy, unchanged since the runs that built the signed layout, and
# sharing one procedure means changing that stage's script and running the tree again.
source $::env(PROJECT_DIR)/flow/scripts/clock_registers_late.tcl

proc eco_delay_late_registers {margin hold_margin master_name step port_limit suffix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { error "eco_delay_late_registers: no master $master_name" }

  sta::worst_slack_cmd max
  set candidates {}
  set seen [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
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
  set picked 0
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
      puts [format "eco_delay_late_registers: %s stays (%s): setup %.1f, launch %.1f, hold %.1f ps" $name $reason $setup $launch $hold]
      continue
    }
    puts [format "eco_delay_late_registers: %s steps: setup %.1f, launch %.1f, hold %.1f ps" $name $setup $launch $hold]
    incr picked
    dict lappend groups [[$inst findITerm CLK] getNet] $inst
  }

  dict for {leaf insts} $groups {
    set sx 0
    set sy 0
    foreach inst $insts {
      set box [$inst getBBox]
      set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2}]
      set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2}]
    }
    set base "[$leaf getName]_late_$suffix"
    set buffer [odb::dbInst_create $block $master ${base}_buffer]
    set late [odb::dbNet_create $block $base]
    if {$buffer eq "NULL" || $late eq "NULL"} { error "eco_delay_late_registers: $base exists already" }
    $buffer setLocation [expr {int($sx / [llength $insts])}] [expr {int($sy / [llength $insts])}]
    $buffer setPlacementStatus PLACED
    $late setSigType CLOCK
    [$buffer findITerm A] connect $leaf
    [$buffer findITerm Y] connect $late
    foreach inst $insts {
      [$inst findITerm CLK] disconnect
      [$inst findITerm CLK] connect $late
    }
  }
  puts "eco_delay_late_registers: [llength $candidates] registers under $margin ps, $picked stepped later on [dict size $groups] clock nets"
  return [dict size $groups]
}
