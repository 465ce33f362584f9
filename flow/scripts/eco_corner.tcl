# Timing ECO session, one corner

# The session reads the design's extraction with only the corner in CORNERS loaded, as signoff's
# timing does, repairs there, routes the nets that it changed and extracts the result for the next
# session. ECO_INPUT names the database to read, with its extraction beside it (.spef for .odb), and
# ECO_OUTPUT the database to write. ECO_SETUP = 1 repairs setup before hold, ECO_CLOCK_SLEW splits
# clock nets slower than that at this corner (ps), and ECO_SESSION_ROUTE says what is routed again: all,
# the nets of the changed cells and those covering them (changed), or none, which leaves the route
# to the next session. That variable is not the Makefile's ECO_ROUTE, since make passes a variable
# given on its command line to every session, whatever the session's environment says.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
set corner $::env(CORNERS)
if {[llength $corner] != 1} { error "eco_corner: give one corner in CORNERS, not '$corner'" }

# The design, its extraction, then the constraints, which then measure the clock means on the
# extracted wires. With one corner loaded the flow's constraints set the AXI inputs' shift-mode
# minimum as shift mode does; scan_en is live, so the shift paths are timed too.
source $::env(PROJECT_DIR)/flow/scripts/eco_common.tcl
read_db $input
source $::env(PLATFORM_DIR)/setRC.tcl
set estimated {}
foreach inst [eco_arriving_changes [ord::get_db_block] $input new] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [$net getName] ni $estimated} {
      lappend estimated [$net getName]
    }
  }
}
if {[llength $estimated]} { estimate_parasitics -placement }
read_spef [file rootname $input].spef
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/flow.sdc
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# The clock nets on the cells that the session before added and left unrouted carry that session's
# input extraction, made before the change: a net that a clock split cut in two still holds the
# wire to the sinks it lost, and none to the new buffer. In closure-67587c7 the fast session read
# +31.5 ps of hold on entry_lines[1558]/SI behind such a split, and the route then read -10.5 ps
# (runs/eco-corner.rst, probe c6). Those nets are estimated from the placement; the session then
# reads -3.8 ps there and repairs it. The estimate of every net comes first, since the estimate of
# one net alone crashes the timer (computeAverageCutResistance), and the extraction then replaces
# it on every net that it holds. So a session after a split also estimates the other new nets and
# the nets that its repairs change from the placement, where they have no wire otherwise (EST-0027,
# wire load models); with every new net estimated, the ctrl configuration registers of
# release-22ca9d3 read 29 ps more path delay than their route gave. A session after no split reads
# the extraction alone, as before: in one that splits, the estimate stopped the slew repair
# (EST-0104, inconsistent parasitics state).
foreach name $estimated { est::estimate_parasitic_net [sta::find_net $name] }
puts "eco_corner: [llength $estimated] clock nets on new cells estimated from the placement"

proc eco_report {label} {
  puts "eco_corner: $label at $::corner"
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
  report_check_types -max_slew -max_capacitance -violators
}
eco_report before

# The nets of the paths within ECO_GUARD_SLACK (ps) of setup at this corner, beside the output
# (.guard), for the next session's hold repair
proc eco_write_guard {output} {
  set guard [dict create]
  set paths 0
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                  -slack_max $::env(ECO_GUARD_SLACK)] {
    incr paths
    foreach pin [[$path path] pins] {
      set net [$pin net]
      if {$net ne "NULL" && $net ne ""} { dict set guard [get_full_name $net] 1 }
    }
  }
  set file [open [file rootname $output].guard w]
  foreach name [dict keys $guard] { puts $file $name }
  close $file
  puts "eco_corner: $paths endpoints within $::env(ECO_GUARD_SLACK) ps of setup, [dict size $guard] nets on their paths"
}

# Pass the design on when this corner is met: slack, slew, capacitance and the clock pins' slew
set clock_slew_misses 0
if {[env_var_exists_and_non_empty ECO_CLOCK_SLEW]} {
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $::env(ECO_CLOCK_SLEW)} { incr clock_slew_misses }
  }
}
set block [ord::get_db_block]
set unrouted [eco_unrouted_nets $block]
set setup_met [expr {![env_var_equals ECO_SETUP 1] || [sta::worst_slack_cmd max] >= 0}]
if {$setup_met && [sta::worst_slack_cmd min] >= 0 && $clock_slew_misses == 0
    && [sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0
    && ![llength $unrouted]} {
  puts "eco_corner: nothing to repair at $corner"
  if {[env_var_equals ECO_SETUP 1]} { eco_write_guard $output }
  file copy -force $input $output
  file copy -force [file rootname $input].spef [file rootname $output].spef
  exit
}
puts "eco_corner: [llength $unrouted] nets arrive unrouted"
set before [eco_snapshot $block]

remove_fillers
global_route -start_incremental

# Split clock nets whose sinks see a slower edge than ECO_CLOCK_SLEW (ps at this corner)
set extra_nets [dict create]
if {[env_var_exists_and_non_empty ECO_CLOCK_SLEW]} {
  source $::env(PROJECT_DIR)/flow/scripts/split_clock_nets.tcl
  set extra_nets [split_clock_nets $::env(ECO_CLOCK_SLEW)]
}

# Split signal nets whose loads read over ECO_SIGNAL_SLEW (ps) on the extraction, in the session that
# repairs no setup, where repair_design left such a net unchanged (flow/scripts/split_signal_nets.tcl)
if {![env_var_equals ECO_SETUP 1] && [env_var_exists_and_non_empty ECO_SIGNAL_SLEW]} {
  source $::env(PROJECT_DIR)/flow/scripts/split_signal_nets.tcl
  dict for {name net} [split_signal_nets $::env(ECO_SIGNAL_SLEW)] {
    dict set extra_nets $name $net
  }
}

# Re-root buffer trees that double back on setup paths (flow/scripts/reroot_buffers.tcl), where the
# flow configuration gives ECO_REROOT_DETOUR (um) and the new buffers' master (ECO_REROOT_BUFFER).
# The changed nets keep their extraction until the route, and the new ones have none: the estimate
# of single nets crashes the timer here (computeAverageCutResistance), as for the clock split. The
# next round reads them routed.
if {[env_var_equals ECO_SETUP 1] && [env_var_exists_and_non_empty ECO_REROOT_DETOUR]} {
  source $::env(PROJECT_DIR)/flow/scripts/reroot_buffers.tcl
  dict for {name net} [reroot_buffers $::env(ECO_SETUP_MARGIN) $::env(ECO_REROOT_DETOUR) $::env(ECO_REROOT_BUFFER)] {
    dict set extra_nets $name $net
  }
}

# Delay cells serve hold repair only. In release-72c58c0 the slow session's repair_design drove the
# 115 um net to u_axi_regs.read_word[8]/D from an HB1xp67 (wire9279), which signoff read at 0.66 ns
# of slew at SS and 25.7 fF (limits 0.32 ns, 23.04 fF).
set delay_cells {HB*}
set_dont_use $delay_cells
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN) -verbose
unset_dont_use $delay_cells
if {[env_var_equals ECO_SETUP 1]} {
  set setup_args {}
  append_env_var setup_args SKIP_PIN_SWAP -skip_pin_swap 0
  append_env_var setup_args SKIP_GATE_CLONING -skip_gate_cloning 0
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffer_removal {*}$setup_args -verbose
}

# Clock registers later where the setup repair stopped under its margin and they have the room
# (flow/scripts/eco_late_registers.tcl), with ECO_LATE_CLOCK = 1
if {[env_var_equals ECO_SETUP 1] && [env_var_equals ECO_LATE_CLOCK 1]} {
  source $::env(PROJECT_DIR)/flow/scripts/eco_late_registers.tcl
  set suffix [file tail [file rootname $output]]
  regexp {^7_eco_([0-9]+)} $suffix -> round
  if {[info exists round]} { set suffix eco$round }
  eco_delay_late_registers $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN) $::env(LATE_CLOCK_BUFFER) \
    $::env(LATE_CLOCK_STEP) $::env(ECO_LATE_PORT_LIMIT) $suffix
}

# Hold. A session after a slow one (the fast session) sees no slow-corner setup, and what it puts on
# a path costs that path two to three times as much at SS. In release-72c58c0 the last fast session
# put two HB4xp67 on the path from u_weights_pc.writeback_word[0] into its bank's addr_in[0], which
# the slow session had left at +18.5 ps, and signoff read -113 ps there at SS (8 endpoints missed,
# all into that bank's address). So a session that does not repair setup repairs hold with buffers
# only, and after a slow session first to the guard margin everywhere (ECO_GUARD_HOLD_MARGIN, the
# margin of release-22ca9d3, whose hold buffers broke no setup at SS), then to the full margin with
# the nets of the paths that the slow session left within ECO_GUARD_SLACK of setup (its .guard list)
# held untouched.
set guard {}
set guard_list [file rootname $input].guard
if {![env_var_equals ECO_SETUP 1]} { set_dont_use $delay_cells }
if {![env_var_equals ECO_SETUP 1] && [file exists $guard_list]} {
  set missing 0
  set file [open $guard_list]
  foreach name [split [string trim [read $file]] "\n"] {
    if {$name eq ""} continue
    set net [sta::find_net $name]
    if {$net eq "NULL" || $net eq ""} { incr missing; continue }
    lappend guard $net
  }
  close $file
  puts "eco_corner: [llength $guard] nets of setup-critical paths held in the second hold pass, $missing gone"
  repair_timing -hold -hold_margin $::env(ECO_GUARD_HOLD_MARGIN) -verbose
  if {[llength $guard]} { set_dont_touch $guard }
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
if {[llength $guard]} { unset_dont_touch $guard }

# Legalize only new, resized and moved cells
eco_legalize $block $before

# The changed cells, and the nets on them
lassign [eco_changed $block $before] changed_insts changed
dict for {name net} $extra_nets { dict set changed $name $net }

# A corner with nothing repaired passes the design on as it is
if {![llength $changed_insts] && ![dict size $changed] && ![llength $unrouted]} {
  puts "eco_corner: nothing changed at $corner"
  if {[env_var_equals ECO_SETUP 1]} { eco_write_guard $output }
  file copy -force $input $output
  file copy -force [file rootname $input].spef [file rootname $output].spef
  exit
}
global_route -end_incremental
puts "eco_corner: [llength $changed_insts] cells changed, [dict size $changed] nets on them"

# Leave the route to the next session with ECO_SESSION_ROUTE = none. Its timing then reads this session's
# input extraction, and the new nets have no wires in it.
if {[env_var_equals ECO_SESSION_ROUTE none]} {
  orfs_write_db $output
  file copy -force [file rootname $input].spef [file rootname $output].spef
  set file [open [file rootname $output].changed w]
  foreach inst [concat [eco_arriving_changes $block $input] $changed_insts] { puts $file [$inst getName] }
  close $file
  set file [open [file rootname $output].new w]
  foreach inst [concat [eco_arriving_changes $block $input new] [eco_new_insts $block $before]] {
    puts $file [$inst getName]
  }
  close $file
  if {[env_var_equals ECO_SETUP 1]} { eco_write_guard $output }
  puts "eco_corner: route left to the next session"
  exit
}

# Route every net again, or the changed and unrouted nets with those that cover their cells
if {[env_var_equals ECO_SESSION_ROUTE all]} {
  puts "eco_corner: wires of [eco_take_up [eco_signal_nets $block]] nets taken up"
  eco_route [file rootname $output]_drc.rpt
} else {
  set cells [concat [eco_arriving_changes $block $input] $changed_insts]
  set covering [eco_covering_nets $block [lsort -unique $cells] 0.3]
  puts "eco_corner: [llength $covering] nets have wires over the changed cells"
  eco_route_changed $block [concat [dict values $changed] $covering] [file rootname $output]_drc.rpt
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Write the routed database before the extraction. extract_parasitics rewrites the wires: on
# release-22ca9d3's flow route it took off all 85,003 patches of the router and left 218 segments
# with a zero end extension, which the GDS draws shorter than the database. Written after it, that
# run's ECO database missed the M2 minimum area 12,404 times in signoff's routing check, failed
# its DRC deck, and lacked 6 M2 stubs in the GDS (runs/release-22ca9d3.rst).
orfs_write_db $output

# Extract the result for the next stage and report it on its own wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef [file rootname $output].spef
read_spef [file rootname $output].spef
eco_report after
