# Hand-off views of one corner

# Each corner is written in a session of its own: with both corners loaded, the fast model took the
# slow corner's clock-to-output and would hide hold misses at the top.
source $::env(SCRIPTS_DIR)/load.tcl
set corner $::env(CORNERS)
set views $::env(VIEWS_DIR)
load_design 6_final.odb 7_views.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

# Drop the port drivers of the constraints, which the timing model would count into every arc,
# and the source latency, which the top adds itself
set_drive 0 [all_inputs]
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner $views/isere_spp_$corner.lib
puts "write_views: $views/isere_spp_$corner.lib"

# Write the abstract, the pin order and the macro placement once, with the slow corner
if {$corner ne "slow"} { exit }
write_abstract_lef -bloat_occupied_layers $views/isere_spp.lef
puts "write_views: $views/isere_spp.lef"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set edge [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" :
        [$box yMin] <= [$die yMin] ? "south" : "north"}]
      set position [expr {$edge in {west east} ? $y : $x}]
      lappend pins [list $edge $position [$bterm getName] [[$box getTechLayer] getName] $x $y]
    }
  }
}
set file [open $views/isere_spp_pins.csv w]
puts $file "edge,order,pin,layer,x_um,y_um"
foreach edge {west south east north} {
  set order 0
  foreach pin [lsort -real -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
    lassign $pin edge position name layer x y
    puts $file [format "%s,%d,%s,%s,%.3f,%.3f" $edge [incr order] $name $layer $x $y]
  }
}
close $file
puts "write_views: $views/isere_spp_pins.csv, [llength $pins] pins"

set file [open $views/isere_spp_macros.csv w]
puts $file "instance,master,orient,x_um,y_um"
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lassign [$inst getLocation] x y
  puts $file [format "%s,%s,%s,%.3f,%.3f" [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $file
puts "write_views: $views/isere_spp_macros.csv"
