# Macro clock advance

# A macro's read data leaves through a long clock-to-output, and its worst setup paths start there
# while its address and write paths have slack to spare (release-67a4c07: the reject bank's read
# paths missed by 68.6 ps, its input paths held over 150 ps at SS). Each macro's own clock buffer is
# therefore fed from a net higher in the register tree, by as many levels as split that difference,
# which also gives its inputs more hold. Steps are measured at the slow corner, where they are
# longest. A level is skipped when the macro's output hold at the fast
# corner would fall under the hold margin.
proc macro_worst_slacks {macro} {
  set name [get_full_name $macro]
  set inputs {}
  set outputs {}
  foreach pin [get_pins $name/*] {
    if {[get_property $pin lib_pin_name] eq "clk"} continue
    if {[get_property $pin direction] eq "output"} { lappend outputs $pin } else { lappend inputs $pin }
  }
  set result {}
  foreach {pins side delay} [list $outputs from max $outputs from min $inputs to max] {
    set paths [find_timing_paths -$side $pins -path_delay $delay]
    lappend result [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e9}]
  }
  return $result
}

proc advance_macro_clocks {max_levels} {
  set block [ord::get_db_block]
  set advanced 0
  foreach macro [get_cells -hierarchical *u_macro] {
    set name [get_full_name $macro]
    set buffer [$block findInst ${name}_clock_buffer]
    if {$buffer eq "NULL"} { error "advance_macro_clocks: $name has no clock buffer of its own" }
    lassign [macro_worst_slacks $macro] out_setup out_hold in_setup
    set wanted [expr {($in_setup - $out_setup) / 2.0}]
    set levels 0
    set feed [[$buffer findITerm A] getNet]
    while {$levels < $max_levels} {
      set driver [$feed getFirstOutput]
      if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} break
      set above [[[$driver getInst] findITerm A] getNet]
      set above_driver [$above getFirstOutput]
      if {$above_driver eq "NULL"} break
      set step [expr {1e12 * ([slow_latency [sta_pin [$driver getInst] Y]] - [slow_latency [sta_pin [$above_driver getInst] Y]])}]
      if {$step > $wanted || $out_hold - $step < $::env(HOLD_SLACK_MARGIN)} break
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $above
      estimate_parasitics -placement
      set wanted [expr {$wanted - $step}]
      set out_hold [expr {$out_hold - $step}]
      set feed $above
      incr levels
    }
    puts [format "advance_macro_clocks: %s out %.1f in %.1f ps setup, clock fed from %s, %d levels up" \
      $name $out_setup $in_setup [$feed getName] $levels]
    if {$levels} { incr advanced }
  }
  puts "advance_macro_clocks: $advanced macros clocked earlier"
}
