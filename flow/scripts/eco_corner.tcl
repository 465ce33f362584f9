# Timing ECO on a routed and extracted design, with one corner in the session
#
# The first ECO (eco.tcl) repairs on the parasitics of the flow's route and then routes every net
# again, so its repair never sees the wires that the design ends with; and its two-corner session
# mixes the corners on the ctrl clock's source path (runs release-0b159c6 and release-45f8dde). This
# stage reads the extraction of the routed design with only the corner in CORNERS loaded, as the
# sign-off timing does, repairs there, routes the result and extracts it for the next stage.
#
# A session that changes anything routes every net again: with only the touched nets and their
# neighbours' taken up, the router's first pass on release-67a4c07's route took as much CPU as the
# flow's over every net, and on that run's ECO design it stopped on a pin under kept wires
# (runs/eco-corner.rst). So a session that changes anything costs a whole detailed route.
#
# ECO_INPUT names the database to read, with its extraction beside it (.spef for .odb); ECO_OUTPUT
# names the database to write, and its extraction goes beside it. ECO_SETUP = 1 repairs setup before
# hold.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
set corner $::env(CORNERS)
if {[llength $corner] != 1} { error "eco_corner: give one corner in CORNERS, not '$corner'" }

# The design, its extraction, then the constraints, which then measure the clock means on the
# extracted wires. With one corner loaded the flow's constraints set the AXI inputs' shift-mode
# minimum as shift mode does; scan_en is live, so the shift paths are timed too.
read_db $input
read_spef [file rootname $input].spef
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/flow.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_report {label} {
  puts "eco_corner: $label at $::corner"
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
  report_check_types -max_slew -max_capacitance -violators
}
eco_report before

source $::env(PROJECT_DIR)/flow/scripts/eco_common.tcl
set block [ord::get_db_block]
set before [eco_snapshot $block]

remove_fillers
global_route -start_incremental

# Clock nets whose far sinks see too slow an edge (ECO_CLOCK_SLEW, in ps at this corner). Leaf nets
# behind the issue queue's entry gates reach up to 105 um, since the placer lays the queue out by
# bit, and signoff read up to 91.2 ps of clock-pin slew at TT there (release-45f8dde). A net with
# several sinks gets a copy of its buffer, fed from the same net and placed among the half of the
# sinks farther from the buffer, which it then drives: the depth of the tree stays the same. A net
# with one sink is a long hop between two buffers, and its driver moves half-way towards the sink.
set extra_nets [dict create]
if {[env_var_exists_and_non_empty ECO_CLOCK_SLEW]} {
  set worst [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $::env(ECO_CLOCK_SLEW)} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL"} continue
    dict set worst [$net getName] $net
  }
  set split 0
  set moved 0
  dict for {name net} $worst {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set buffer [$driver getInst]
    if {![regexp {^BUF} [[$buffer getMaster] getName]]} {
      puts "eco_corner: clock net $name is driven by [[$buffer getMaster] getName], left as it is"
      continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      lappend sinks [list {*}[pin_center $iterm] $iterm]
    }
    lassign [pin_center $driver] dx dy
    if {[llength $sinks] == 1} {
      set feed [[[$buffer findITerm A] getNet] getFirstOutput]
      lassign [pin_center $feed] fx fy
      lassign [lindex $sinks 0] sx sy
      $buffer setLocation [expr {int(($fx + $sx) / 2)}] [expr {int(($fy + $sy) / 2)}]
      $buffer setPlacementStatus PLACED
      dict set extra_nets $name $net
      dict set extra_nets [[[$buffer findITerm A] getNet] getName] [[$buffer findITerm A] getNet]
      incr moved
      continue
    }
    # Halve the sinks across the longer side of their box; the half farther from the buffer moves
    set xs [lmap sink $sinks { lindex $sink 0 }]
    set ys [lmap sink $sinks { lindex $sink 1 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -real -index $axis $sinks]
    set half [expr {[llength $sorted] / 2}]
    set low [lrange $sorted 0 [expr {$half - 1}]]
    set high [lrange $sorted $half end]
    set own [expr {$axis == 0 ? $dx : $dy}]
    set far [expr {abs($own - [lindex $low 0 $axis]) > abs([lindex $high end $axis] - $own) ? $low : $high}]
    set copy [odb::dbInst_create [ord::get_db_block] [$buffer getMaster] ${name}_split]
    set copy_net [odb::dbNet_create [ord::get_db_block] ${name}_split]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$buffer findITerm A] getNet]
    [$copy findITerm Y] connect $copy_net
    set cx 0
    set cy 0
    foreach sink $far {
      lassign $sink x y iterm
      $iterm disconnect
      $iterm connect $copy_net
      set cx [expr {$cx + $x}]
      set cy [expr {$cy + $y}]
    }
    $copy setLocation [expr {int($cx / [llength $far])}] [expr {int($cy / [llength $far])}]
    $copy setPlacementStatus PLACED
    dict set extra_nets $name $net
    incr split
  }
  puts "eco_corner: [dict size $worst] clock nets over $::env(ECO_CLOCK_SLEW) ps; $split split, $moved drivers moved"
}

repair_design -verbose
if {[env_var_equals ECO_SETUP 1]} {
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_buffer_removal -verbose
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# Legalize only new, resized and moved cells
eco_legalize $block $before

# The changed cells, and the nets on them
lassign [eco_changed $block $before] changed_insts changed
dict for {name net} $extra_nets { dict set changed $name $net }

# A corner with nothing repaired passes the design on as it is
if {![llength $changed_insts] && ![dict size $changed]} {
  puts "eco_corner: nothing changed at $corner"
  file copy -force $input $output
  file copy -force [file rootname $input].spef [file rootname $output].spef
  exit
}
global_route -end_incremental

# The detailed route starts again from the guides for every net, as in eco.tcl. Taking up only the
# changed nets and those of the cells that touch them left kept wires over a changed net's pin on
# release-67a4c07's ECO design, and the router stopped on DRT-1231 (entry_lines[3006]/SI); and with
# fewer nets taken up the route cost no less (runs/eco-corner.rst).
puts "eco_corner: [llength $changed_insts] cells changed, [dict size $changed] nets on them; wires of [eco_take_up [eco_signal_nets $block]] nets taken up"

eco_route [file rootname $output]_drc.rpt

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Extract the result for the next stage and report it on its own wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef [file rootname $output].spef
read_spef [file rootname $output].spef
eco_report after

orfs_write_db $output
