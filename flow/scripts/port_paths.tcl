# Registers on functional port paths

# Collect the registers that a functional port reaches or that drive one, through logic only
proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(SDFH|DFF|DLL|DHL|ICG)} [$master getName]]}]
}

proc cone {nets forward} {
  set registers {}
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[is_register $inst]} {
        dict set registers [string map {\\ ""} [$inst getName]] 1
        continue
      }
      foreach other [$inst getITerms] {
        if {$forward ? ![$other isOutputSignal] : ![$other isInputSignal]} continue
        if {[$other getNet] ne "NULL"} { lappend nets [$other getNet] }
      }
    }
  }
  return $registers
}

# {name 1} of the registers and macros on functional port paths
proc port_path_registers {} {
  set inputs {}
  set outputs {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
    if {[string match scan_* [$bterm getName]] || [$bterm getName] eq "clk_core"} continue
    if {[$bterm getIoType] eq "INPUT"} { lappend inputs $net } else { lappend outputs $net }
  }
  return [dict merge [cone $inputs 1] [cone $outputs 0]]
}
