# Wire demand by bin
#
# Each signal net spreads its bounding box's half-perimeter over the box: 1/height of horizontal
# and 1/width of vertical wire per unit area. The sums, in um of wire per um2, are compared with
# the tracks per um that the horizontal (M2, M4, M6) and vertical (M3, M5, M7) layers give.

set bin 5.0
puts "wire_demand: reading $::env(DEMAND_ODB)"
read_db $::env(DEMAND_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set columns [expr {int(ceil([$core dx] / $dbu / $bin))}]
set rows [expr {int(ceil([$core dy] / $dbu / $bin))}]
for {set i 0} {$i < $columns} {incr i} {
  for {set j 0} {$j < $rows} {incr j} {
    set horizontal($i,$j) 0.0
    set vertical($i,$j) 0.0
  }
}

# Spread every signal net over the bins under its box
set nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  incr nets
  set box [$net getTermBBox]
  set x0 [expr {([$box xMin] - [$core xMin]) / double($dbu)}]
  set x1 [expr {([$box xMax] - [$core xMin]) / double($dbu)}]
  set y0 [expr {([$box yMin] - [$core yMin]) / double($dbu)}]
  set y1 [expr {([$box yMax] - [$core yMin]) / double($dbu)}]
  set width [expr {max($x1 - $x0, 0.5)}]
  set height [expr {max($y1 - $y0, 0.5)}]
  for {set i [expr {max(0, int($x0 / $bin))}]} {$i <= min($columns - 1, int($x1 / $bin))} {incr i} {
    set overlap_x [expr {max(min($x1, ($i + 1) * $bin) - max($x0, $i * $bin), 0.5)}]
    for {set j [expr {max(0, int($y0 / $bin))}]} {$j <= min($rows - 1, int($y1 / $bin))} {incr j} {
      set overlap_y [expr {max(min($y1, ($j + 1) * $bin) - max($y0, $j * $bin), 0.5)}]
      set share [expr {$overlap_x * $overlap_y / ($bin * $bin)}]
      set horizontal($i,$j) [expr {$horizontal($i,$j) + $share / $height}]
      set vertical($i,$j) [expr {$vertical($i,$j) + $share / $width}]
    }
  }
}

# Tracks per um of each direction, before any reserve
set tracks {horizontal 0.0 vertical 0.0}
foreach layer {M2 M3 M4 M5 M6 M7} {
  set tech_layer [[[ord::get_db] getTech] findLayer $layer]
  set direction [expr {[$tech_layer getDirection] eq "HORIZONTAL" ? "horizontal" : "vertical"}]
  dict set tracks $direction [expr {[dict get $tracks $direction] + double($dbu) / [$tech_layer getPitch]}]
}

# Write the bins and report the worst
set out [open $::env(DEMAND_CSV) w]
puts $out "x0_um,y0_um,x1_um,y1_um,horizontal,vertical"
set worst {}
for {set i 0} {$i < $columns} {incr i} {
  for {set j 0} {$j < $rows} {incr j} {
    set x [expr {[$core xMin] / double($dbu) + $i * $bin}]
    set y [expr {[$core yMin] / double($dbu) + $j * $bin}]
    puts $out [format "%.1f,%.1f,%.1f,%.1f,%.1f,%.1f" $x $y [expr {$x + $bin}] [expr {$y + $bin}] $horizontal($i,$j) $vertical($i,$j)]
    lappend worst [list $x $y $horizontal($i,$j) $vertical($i,$j)]
  }
}
close $out
puts [format "wire_demand: %d nets in %d by %d bins of %.0f um; tracks per um: %.1f horizontal, %.1f vertical" \
  $nets $columns $rows $bin [dict get $tracks horizontal] [dict get $tracks vertical]]
foreach entry [lrange [lsort -real -decreasing -index 2 $worst] 0 9] {
  lassign $entry x y h v
  puts [format "wire_demand: bin at x %.0f, y %.0f um: horizontal %.1f, vertical %.1f um/um2" $x $y $h $v]
}
