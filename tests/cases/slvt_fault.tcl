# SLVT fault for the final check

# Swap the first 40% of the standard cells to their SLVT twins
read_db $::env(FINAL_ODB)
set block [ord::get_db_block]
set cells {}
foreach inst [$block getInsts] {
  if {[regexp {^(.*_ASAP7_75t_)(L|R)$} [[$inst getMaster] getName] -> stem]} { lappend cells [list $inst $stem] }
}
set swapped 0
foreach entry [lrange $cells 0 [expr {[llength $cells] * 40 / 100}]] {
  lassign $entry inst stem
  set twin [[ord::get_db] findMaster ${stem}SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} { incr swapped }
}
puts "slvt_fault: $swapped cells swapped to SLVT"
write_db $::env(FAULT_ODB)
