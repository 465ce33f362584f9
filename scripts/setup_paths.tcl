# Failing setup paths and macro slack, one corner

# Load the routed design with its extraction
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
read_spef $::env(SPEF)

# Constrain as signoff does in func mode
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

set corner [lindex $::env(CORNERS) 0]
set output $::env(DIAG_OUTPUT)/$corner
file mkdir $output
set_cmd_units -time ps -capacitance fF
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
puts "setup_paths: $corner corner, writing to $output"

# Collect the failing endpoints before any report, which frees the path ends
set violations {}
foreach end [sta::find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 -slack_max 0] {
  lappend violations [list [get_full_name [$end pin]] [expr {[$end slack] * 1e12}]]
}
set violations [lsort -real -index 1 $violations]

# Summarize setup and hold
set setup_tns 0.0
foreach violation $violations { set setup_tns [expr {$setup_tns + [lindex $violation 1]}] }
set summary [open $output/summary.txt w]
foreach line [list \
    "worst setup [format %.3f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps" \
    "setup TNS [format %.3f $setup_tns] ps on [llength $violations] endpoints" \
    "worst hold [format %.3f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps"] {
  puts $summary $line
  puts "setup_paths: $line"
}

# Write the worst path to every failing endpoint and keep its data pins
set paths [open $output/paths.txt w]
set data_pins {}
foreach violation $violations {
  lassign $violation endpoint slack
  sta::redirect_string_begin
  report_checks -path_delay max -to [get_pins $endpoint] -format full_clock_expanded \
      -fields {input_pin slew cap fanout} -digits 1
  set report [sta::redirect_string_end]
  puts $paths "endpoint $endpoint"
  puts $paths $report
  set pins {}
  foreach line [split [lindex [split [string map {"data arrival time" \x01} $report] \x01] 0] \n] {
    if {![regexp {[\^v] (\S+)( \(\S+\))?$} $line -> name]} continue
    if {[sta::is_clock [sta::get_port_pin_error pin $name]]} continue
    lappend pins $name
  }
  dict set data_pins $endpoint $pins
  puts $summary "slack [format %.3f $slack] $endpoint [lindex $pins 0]"
}
close $paths
close $summary

# Sum the routed length of a net from its wire's points, in microns
proc routed_length {net micron} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0.0 }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set length 0
  set previous {}
  while {[set opcode [$decoder next]] != 12} {
    switch $opcode {
      0 - 2 { set previous {} }
      1 { error "[$net getName]: a junction branch, which this sum does not follow" }
      4 - 5 {
        lassign [$decoder getPoint] x y
        if {$previous ne ""} { set length [expr {$length + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}] }
        set previous [list $x $y]
      }
    }
  }
  return [expr {$length / $micron}]
}

# Locate every pin of the data paths and measure each net
set places [open $output/places.tsv w]
dict for {endpoint pins} $data_pins {
  foreach name $pins {
    if {[string first / $name] < 0} {
      set term [sta::sta_to_db_port [get_ports $name]]
      set box [$term getBBox]
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] left bottom right top
      set master port
    } else {
      set term [sta::sta_to_db_pin [get_pins $name]]
      lassign [$term getAvgXY] found left bottom
      set right $left
      set top $bottom
      set master [[[$term getInst] getMaster] getName]
    }
    set x [expr {($left + $right) / 2 / $micron}]
    set y [expr {($bottom + $top) / 2 / $micron}]
    set net [$term getNet]
    set length [routed_length $net $micron]
    puts $places [join [list $endpoint $name $master [format %.2f $x] [format %.2f $y] [$net getName] [format %.1f $length]] \t]
  }
}
close $places
puts "setup_paths: [llength $violations] failing paths written"

# List the other inputs of every gate on the worst path, with their drivers' places
set sides [open $output/side_inputs.tsv w]
set worst_pins {}
if {[llength $violations]} { set worst_pins [dict get $data_pins [lindex $violations 0 0]] }
foreach name [lrange $worst_pins 1 end-1] {
  set term [sta::sta_to_db_pin [get_pins $name]]
  if {[$term isOutputSignal]} continue
  set instance [$term getInst]
  foreach other [$instance getITerms] {
    if {![$other isInputSignal] || $other eq $term} continue
    set driver [[$other getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      set source [lindex [[$other getNet] getBTerms] 0]
      set box [$source getBBox]
      lassign [list [$source getName] [$box xCenter] [$box yCenter]] driver_name x y
    } else {
      lassign [$driver getAvgXY] found x y
      set driver_name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
    }
    puts $sides [join [list $name [[$other getMTerm] getName] [[$other getNet] getName] $driver_name \
        [format %.2f [expr {$x / $micron}]] [format %.2f [expr {$y / $micron}]] \
        [format %.1f [routed_length [$other getNet] $micron]]] \t]
  }
}
close $sides
puts "setup_paths: side inputs of the worst path written"

# Report hold at the failing endpoints, to bound any speed-up of their paths
set endpoints [lmap violation $violations { lindex $violation 0 }]
if {[info exists ::env(DIAG_ENDPOINTS)] && [file exists $::env(DIAG_ENDPOINTS)]} {
  set file [open $::env(DIAG_ENDPOINTS)]
  set endpoints [lmap line [split [read $file] \n] { if {[lindex $line 0] ne "slack"} continue; lindex $line 2 }]
  close $file
}
set holds [open $output/endpoint_hold.tsv w]
foreach endpoint $endpoints {
  puts $holds [join [list $endpoint [get_property [get_pins $endpoint] slack_min]] \t]
}
close $holds
puts "setup_paths: hold at [llength $endpoints] endpoints written"

# Report the worst setup and hold into and out of every macro
set macros [open $output/macros.tsv w]
foreach instance [$block getInsts] {
  if {![[$instance getMaster] isBlock]} continue
  set name [$instance getName]
  set box [$instance getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] left bottom right top
  set vertex [lindex [[get_pins $name/clk] vertices] 0]
  set latency [format %.1f [expr {[tcl::mathfunc::max {*}[dict values [::clock_arrival::edges $vertex rise max]]] * 1e12}]]
  set worst [dict create in_setup {INF -} in_hold {INF -} out_setup {INF -} out_hold {INF -}]
  foreach pin [get_pins $name/*] {
    if {[get_full_name $pin] eq "$name/clk"} continue
    set side [expr {[get_property $pin direction] eq "output" ? "out" : "in"}]
    foreach {check property} {setup slack_max hold slack_min} {
      set slack [get_property $pin $property]
      if {$slack in {"" INF}} continue
      lassign [dict get $worst ${side}_$check] held
      if {$held eq "INF" || $slack < $held} { dict set worst ${side}_$check [list $slack [get_property $pin lib_pin_name]] }
    }
  }
  set row [list $name [format %.2f [expr {$left / $micron}]] [format %.2f [expr {$bottom / $micron}]] \
      [format %.2f [expr {$right / $micron}]] [format %.2f [expr {$top / $micron}]] $latency]
  foreach key {in_setup in_hold out_setup out_hold} { lappend row {*}[dict get $worst $key] }
  puts $macros [join $row \t]
}
close $macros
puts "setup_paths: macro slack written"

# Report the worst paths into and out of the failing startpoint macros
set startpoints {}
dict for {endpoint pins} $data_pins {
  set start [lindex $pins 0]
  if {[string first / $start] < 0} continue
  set instance [[sta::sta_to_db_pin [get_pins $start]] getInst]
  if {[[$instance getMaster] isBlock]} { dict set startpoints [$instance getName] 1 }
}

# Take the slow corner's startpoint macros into the other sessions too
if {[info exists ::env(DIAG_MACROS)]} {
  foreach name $::env(DIAG_MACROS) { dict set startpoints $name 1 }
}
# Trace each startpoint macro's clock back through its buffers
set clocks [open $output/macro_clock.tsv w]
foreach name [dict keys $startpoints] {
  set term [sta::sta_to_db_pin [get_pins $name/clk]]
  for {set step 0} {$step < 4} {incr step} {
    set net [$term getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set instance [$driver getInst]
    lassign [$driver getAvgXY] found x y
    puts $clocks [join [list $name [$instance getName] [[$instance getMaster] getName] \
        [format %.2f [expr {$x / $micron}]] [format %.2f [expr {$y / $micron}]] [$net getName] \
        [format %.1f [routed_length $net $micron]] [llength [$net getITerms]]] \t]
    set term [$instance findITerm A]
    if {$term eq "NULL"} break
  }
}
close $clocks

set detail [open $output/macro_paths.txt w]
foreach name [dict keys $startpoints] {
  set inputs [lmap pin [get_pins $name/*] {
    if {[get_property $pin direction] ne "input" || [get_full_name $pin] eq "$name/clk"} continue
    set pin
  }]
  foreach side {max min} {
    puts $detail "into $name, $side"
    sta::redirect_string_begin
    report_checks -path_delay $side -to $inputs -format full_clock_expanded -fields {cap} -digits 1
    puts $detail [sta::redirect_string_end]
    puts $detail "out of $name, $side"
    sta::redirect_string_begin
    report_checks -path_delay $side -from [get_pins $name/clk] -format full_clock_expanded -fields {cap} -digits 1
    puts $detail [sta::redirect_string_end]
  }
}
close $detail
puts "setup_paths: done"
