# memories back on the clock: each gets a buffer of its own beside its clock pin, driven from the
# net that feeds the nearest leaf buffer of the ungated register tree, so that it is clocked at the
# level of the flops around it. Hung on the leaf net itself, the pin's long wire slowed the leaf
# (836 ps of slew at the memory)
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]

# memories are clocked from this many levels above the register leaves, so that they are clocked
# ahead of the registers that launch into them: their inputs need about 50 ps of hold, and the hold
# buffers there cost more than the setup margin that the earlier clock takes
set memory_clock_level 2

proc tree_leaves {net depth} {
  set leaves {}
  set registers 0
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^BUF} $master] && $depth < 32} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend leaves {*}[tree_leaves [$output getNet] [expr {$depth + 1}]]
        }
      }
    } elseif {[regexp {^(SDF|DFF)} $master]} {
      incr registers
    }
  }
  if {$registers} { lappend leaves $net }
  return $leaves
}

proc net_driver {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} { return $pin }
  }
  return ""
}

# clock pins by memory
set memories [dict create]
foreach entry $::memory_clock_pins {
  lassign $entry pin name
  dict lappend memories [[$pin getInst] getName] $entry
}

set hung 0
dict for {memory entries} $memories {
  lassign [lindex $entries 0] pin name
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]

  set best ""
  set best_distance 0
  foreach leaf [tree_leaves [$block findNet $name] 0] {
    set driver [net_driver $leaf]
    if {$driver eq ""} continue
    lassign [[$driver getInst] getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "clock tree: no register leaf under $name for $memory" }
  set parent [[[$best getInst] findITerm A] getNet]
  for {set level 1} {$level < $memory_clock_level} {incr level} {
    set driver [net_driver $parent]
    if {$driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} break
    set parent [[[$driver getInst] findITerm A] getNet]
  }

  set buffer [odb::dbInst_create $block $buffer_master "clkbuf_memory_$hung"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "clk_memory_$hung"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach entry $entries {
    [lindex $entry 0] connect $net
  }
  incr hung
}
puts "clock tree: $hung memories hung on buffers of their own beside the register leaves"
global_connect
detailed_placement

source [file join [file dirname [info script]] .. scan restitch.tcl]

# port budgets follow the built tree, so the constraints are read again before the repair
set ::clock_tree_built 1
read_sdc $::env(TSO_REPAIR_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_worst_slack -min -digits 1
repair_timing_helper
detailed_placement
check_placement -verbose
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
