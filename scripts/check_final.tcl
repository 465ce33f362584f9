# Final design check

set final_file $::env(FINAL_ODB)
set slvt_limit 32.0

puts "check_final: reading $final_file"
read_db $final_file
set block [ord::get_db_block]

# Count standard cells by threshold flavor, leaving out fill, taps and other physical-only cells
set counts {L 0 R 0 SL 0}
set total 0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set name [$master getName]
  if {[regexp {^(FILLER|TAPCELL|DECAP)} $name]} continue
  if {![regexp {_ASAP7_75t_(L|R|SL|SRAM)$} $name -> flavor] || $flavor eq "SRAM"} {
    lappend unknown "[$inst getName] $name"
    continue
  }
  dict incr counts $flavor
  incr total
}
if {[llength $unknown]} {
  puts "FAIL cells:flavor: [llength $unknown] cells of no known flavor: [join [lrange $unknown 0 4] {, }]"
  puts "FINAL CHECK FAIL"
  exit 1
}
if {$total == 0} {
  puts "FAIL cells:flavor: no standard cells"
  puts "FINAL CHECK FAIL"
  exit 1
}

# Report the mix and hold SLVT to its share
set slvt_share [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "check_final: %d cells, LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" $total \
  [expr {100.0 * [dict get $counts L] / $total}] [expr {100.0 * [dict get $counts R] / $total}] $slvt_share]
if {$slvt_share > $slvt_limit} {
  puts [format "FAIL cells:slvt: %.1f%% of cells are SLVT, above %.0f%%" $slvt_share $slvt_limit]
  puts "FINAL CHECK FAIL"
  exit 1
}
puts [format "PASS cells:slvt: %.1f%% of cells are SLVT, at most %.0f%%" $slvt_share $slvt_limit]
puts "FINAL CHECK PASS"
