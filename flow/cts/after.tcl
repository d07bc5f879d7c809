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

  # a nearby leaf of the ungated tree that clocks it inside the window comes first, since a buffer
  # adds at least 21 ps
  # a register behind a clock gate stays on its gated net, since another leaf would drop its enable
  set ungated [tree_leaves [$block findNet clk] 0]
  if {$slow < $late_min_ps && [lsearch -exact $ungated [$clock_term getNet]] >= 0} {
    set feed [$clock_term getNet]
    lassign [$inst getLocation] x y
    set candidates {}
    foreach leaf $ungated {
      set driver [net_driver $leaf]
      if {$driver eq "" || $leaf eq $feed} continue
      lassign [[$driver getInst] getLocation] dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$distance > [ord::microns_to_dbu 40]} continue
      set leaf_pin [get_pins [[$driver getInst] getName]/Y]
      set offset [expr {[clock_midpoint $leaf_pin slow] - [mean_clock_arrival clk slow]}]
      if {$offset >= $late_min_ps - 4 && $offset <= $late_max_ps - 8} {
        lappend candidates [list $distance $leaf]
      }
    }
    foreach candidate [lrange [lsort -integer -index 0 $candidates] 0 3] {
      set leaf [lindex $candidate 1]
      $clock_term disconnect
      $clock_term connect $leaf
      estimate_parasitics -placement
      lassign [clock_offsets $clock_pin] next_slow next_fast
      if {$next_slow >= $late_min_ps && $next_slow <= $late_max_ps && $next_fast <= $late_max_ps} {
        set slow $next_slow
        set fast $next_fast
        puts [format "useful skew: %s on leaf %s, now %+.1f ps slow, %+.1f ps fast" $register [$leaf getName] $slow $fast]
        break
      }
      $clock_term disconnect
      $clock_term connect $feed
      estimate_parasitics -placement
      puts [format "useful skew: leaf %s would take it to %+.1f ps slow, %+.1f ps fast; left" [$leaf getName] $next_slow $next_fast]
    }
  }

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

# Port registers near the mean arrival. The builder hangs some registers on a second leaf buffer
# below a leaf, a level deeper than the rest. A port register clocked more than port_late_ps after
# the mean arrival at the slow corner, as the own clock check measures it, is moved to the nearest leaf
# of the ungated tree whose buffer is clocked port_near_ps after the mean, give or take 7 ps, and the
# move is kept if it leaves the register within port_late_ps. Only a register on a leaf of the ungated
# tree is moved, because the clock gate of a gated register holds its enable. The specification allows 30 ps, and the
# margin covers the step to extracted wires. A port register that takes a port's data loses setup
# time when it is clocked earlier, so it is moved only this far, never a level up. The registers
# clocked late on purpose above are left alone.
source [file join [file dirname [info script]] .. .. scripts port_registers.tcl]

proc clock_latencies {} {
  sta::worst_slack_cmd max
  set result [dict create]
  foreach pin [all_registers -clock [get_clocks clk] -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro]} continue
    set latency [arrival $pin]
    if {$latency ne ""} { dict set result [[sta::sta_to_db_inst $cell] getName] $latency }
  }
  return $result
}

proc pin_latency {inst_name pin_name} {
  sta::worst_slack_cmd max
  arrival [get_pins "$inst_name/$pin_name"]
}

set port_late_ps 18.0
set port_near_ps 9.0
set latencies [clock_latencies]
set mean [expr {[tcl::mathop::+ {*}[dict values $latencies]] / [dict size $latencies]}]
set leaves [tree_leaves [$block findNet clk] 0]
set moved 0
set left 0
foreach name [port_registers] {
  if {![dict exists $latencies $name]} continue
  set offset [expr {[dict get $latencies $name] - $mean}]
  if {$offset <= $port_late_ps} continue
  set skewed 0
  foreach register $::env(TSO_LATE_CLOCK_REGISTERS) {
    if {[string first "${register}\$" [string map {\\ {}} $name]] == 0} { set skewed 1 }
  }
  if {$skewed} continue

  set inst [$block findInst $name]
  set term [$inst findITerm CLK]
  set feed [$term getNet]
  if {[lsearch -exact $leaves $feed] < 0} {
    incr left
    puts [format "port registers: %s at %+.1f ps of the mean, behind a clock gate, left" $name $offset]
    continue
  }
  lassign [$inst getLocation] x y
  set candidates {}
  foreach leaf $leaves {
    set driver [net_driver $leaf]
    if {$driver eq "" || $leaf eq $feed} continue
    lassign [[$driver getInst] getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance > [ord::microns_to_dbu 60]} continue
    set leaf_offset [expr {[pin_latency [[$driver getInst] getName] Y] - $mean}]
    if {abs($leaf_offset - $port_near_ps) <= 7.0} { lappend candidates [list $distance $leaf] }
  }
  set tries [lmap candidate [lrange [lsort -integer -index 0 $candidates] 0 3] { lindex $candidate 1 }]

  set kept ""
  foreach net $tries {
    $term disconnect
    $term connect $net
    estimate_parasitics -placement
    set now [expr {[pin_latency $name CLK] - $mean}]
    if {abs($now) <= $port_late_ps} {
      set kept [format "%s, now %+.1f ps" [$net getName] $now]
      break
    }
    $term disconnect
    $term connect $feed
  }
  if {$kept eq ""} {
    estimate_parasitics -placement
    incr left
    puts [format "port registers: %s at %+.1f ps of the mean, no move keeps it within %.0f ps" $name $offset $port_late_ps]
  } else {
    incr moved
    puts [format "port registers: %s at %+.1f ps of the mean moved to %s" $name $offset $kept]
    if {[llength [$feed getITerms]] == 1} {
      set driver [net_driver $feed]
      $driver disconnect
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $feed
      set leaves [lsearch -all -inline -not -exact $leaves $feed]
      puts "port registers: a leaf buffer left without a load taken out"
    }
  }
}
estimate_parasitics -placement
puts "port registers: $moved moved and $left left of those over $port_late_ps ps late"

repair_timing_helper
detailed_placement
check_placement -verbose
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
