# latest arrival of the rising clock edge at a clock pin, in ps, or nothing for a pin that it does
# not reach; the worst arrival over both edges would be the falling one, half a period later
proc arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  if {$vertex eq "" || $vertex eq "NULL"} { return "" }
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "" || $path eq "NULL"} { return "" }
  sta::time_sta_ui [$path arrival]
}

# registers on port paths: those that the data ports reach through logic, forward from the
# inputs and back from the outputs; clocks, resets and scan_en are left out
proc is_register {inst} {
  regexp {^(SDF|DFF)} [[$inst getMaster] getName]
}

proc trace {nets forward} {
  set registers [dict create]
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach pin [$net getITerms] {
      if {$forward != [$pin isInputSignal]} continue
      set inst [$pin getInst]
      if {[is_register $inst]} {
        dict set registers [$inst getName] 1
      } elseif {![[$inst getMaster] isBlock] && ![string match ICG* [[$inst getMaster] getName]]} {
        foreach next [$inst getITerms] {
          if {$forward ? [$next isOutputSignal] : [$next isInputSignal]} { lappend nets [$next getNet] }
        }
      }
    }
  }
  dict keys $registers
}

proc port_registers {} {
  set skipped {clk hclk rst_n ahb_hresetn scan_en}
  set inputs {}
  set outputs {}
  foreach port [[ord::get_db_block] getBTerms] {
    if {[$port getName] in $skipped || [$port getSigType] in {POWER GROUND}} continue
    if {[$port getIoType] eq "INPUT"} { lappend inputs [$port getNet] } else { lappend outputs [$port getNet] }
  }
  lsort -unique [concat [trace $inputs 1] [trace $outputs 0]]
}
