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

# Useful skew at the registers named in TSO_LATE_CLOCK_REGISTERS (flow/cts.mk). Their data comes from
# a port, whose budget counts from the mean clock arrival, through logic that fills the rest of the
# cycle, while their own outputs have time to spare. Each gets buffers in front of its clock pin until
# it is clocked at least late_min_ps after the mean arrival at the slow corner; a buffer that takes it
# past late_max_ps at either corner is taken out again, and the next, faster one is tried. The
# specification allows port registers 30 ps from the mean, so late_max_ps stays 4 ps below that for
# the step from estimated to routed wires. Arrivals are midway between early and late, as the port
# budgets take them.
proc clock_midpoint {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "useful skew: no rising arrival of clk at [get_full_name $pin] ($scene)"
  }
  expr {($early + $late) / 2.0}
}

proc clock_offsets {pin} {
  lmap scene {slow fast} { expr {[clock_midpoint $pin $scene] - [mean_clock_arrival clk $scene]} }
}

set late_min_ps 12.0
set late_max_ps 26.0
# the slowest first: a buffer that overshoots is tried again as the next, faster one
set late_buffers {BUFx2_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
foreach register $::env(TSO_LATE_CLOCK_REGISTERS) {
  # the flop is named by its RTL register and a suffix of synthesis after '$'
  set cells [get_cells -quiet "${register}\$*"]
  if {[llength $cells] != 1} { error "useful skew: [llength $cells] flops for $register" }
  set inst [$block findInst [get_full_name [lindex $cells 0]]]
  set clock_term [$inst findITerm CLK]
  set clock_pin [get_pins [$inst getName]/CLK]
  lassign [clock_offsets $clock_pin] slow fast
  puts [format "useful skew: %s at %+.1f ps slow, %+.1f ps fast of the mean" $register $slow $fast]
  set added 0
  set choices $late_buffers
  while {$slow < $late_min_ps && $added < 3 && [llength $choices]} {
    set choices [lassign $choices master]
    set feed [$clock_term getNet]
    lassign [$inst getLocation] x y
    set buffer [insert_buffer -buffer_cell $master -load_pins $clock_pin \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name late_clock_buf -net_name late_clock_net]
    set buffer [$block findInst [get_full_name $buffer]]
    set net [$clock_term getNet]
    $net setSigType CLOCK
    estimate_parasitics -placement
    lassign [clock_offsets $clock_pin] next_slow next_fast
    if {$next_slow > $late_max_ps || $next_fast > $late_max_ps} {
      # undone by hand: the register back on its feed, the buffer and its net deleted
      $clock_term disconnect
      $clock_term connect $feed
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      estimate_parasitics -placement
      puts [format "useful skew: %s would take it to %+.1f ps slow, %+.1f ps fast; taken out" \
        $master $next_slow $next_fast]
      continue
    }
    set slow $next_slow
    set fast $next_fast
    set choices $late_buffers
    incr added
    puts [format "useful skew: %s added, now %+.1f ps slow, %+.1f ps fast" $master $slow $fast]
  }
}

repair_timing_helper
detailed_placement
check_placement -verbose
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
