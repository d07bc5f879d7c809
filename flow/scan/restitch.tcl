# scan chains ordered again once the tree is built, so that consecutive flops share a clock leaf.
# A shift hop between two leaves sees their skew, and such hops took 13,830 of 23,075 hold buffers
# in run 21, against none on the 10,565 hops that stayed under one leaf. The chains keep their
# ports, their clocks, their bands and the synchronizer pairs of the first stitch.

set block [ord::get_db_block]
set core_chains 15

proc restitch_input_net {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal]} { return [$pin getNet] }
  }
  return "NULL"
}

proc restitch_output_net {block inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
    $pin connect $net
  }
  return $net
}

# the scan flop or port that drives an SI pin, through buffers and inverters
proc restitch_source {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} { return [$port getName] }
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { set driver [$pin getInst] }
    }
    if {$driver eq ""} { return "" }
    if {[string match SDFH* [[$driver getMaster] getName]]} { return $driver }
    if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} { return "" }
    set net [restitch_input_net $driver]
  }
  return ""
}

# present chains, traced back from the gates at their ends
set chains {}
for {set chain 0} {$chain <= $core_chains} {incr chain} {
  set gate [$block findInst "scan_out_gate_$chain"]
  if {$gate eq "NULL"} { error "restitch: no scan_out_gate_$chain" }
  set order {}
  set source [restitch_source [[$gate findITerm A] getNet]]
  while {$source ne "scan_in\[$chain\]"} {
    if {$source eq "" || [llength $order] > 100000} {
      error "restitch: chain $chain does not lead back to scan_in\[$chain\]"
    }
    set order [linsert $order 0 $source]
    set source [restitch_source [[$source findITerm SI] getNet]]
  }
  lappend chains $order
}

# units: a lone flop, or a synchronizer's first stage with the stage that its QN reaches alone
proc restitch_pair {first second} {
  set net [[$first findITerm QN] getNet]
  for {set depth 0} {$depth < 3 && $net ne "NULL"} {incr depth} {
    set loads {}
    foreach pin [$net getITerms] {
      if {[$pin isInputSignal] && [[$pin getMTerm] getName] ne "SI"} { lappend loads $pin }
    }
    if {[llength $loads] != 1 || [llength [$net getBTerms]]} { return 0 }
    set pin [lindex $loads 0]
    if {[$pin getInst] eq $second && [[$pin getMTerm] getName] eq "D"} { return 1 }
    if {![regexp {^(BUF|INV)} [[[$pin getInst] getMaster] getName]]} { return 0 }
    set net [[[$pin getInst] findITerm Y] getNet]
  }
  return 0
}

# the clock port behind a clock pin, through the tree's buffers, inverters and clock gates
proc restitch_clock_root {pin} {
  set net [$pin getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} { return [$port getName] }
    }
    set driver ""
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} { set driver [$load getInst] }
    }
    if {$driver eq ""} { return "" }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [restitch_input_net $driver]
    } else {
      return ""
    }
  }
  return ""
}

# a synchronizer's first stage: a register of the other clock within three gates before its D
proc restitch_sources {net depth} {
  set found {}
  foreach pin [$net getITerms] {
    if {![$pin isOutputSignal]} continue
    set inst [$pin getInst]
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL"} {
      lappend found [restitch_clock_root $clock_pin]
    } elseif {$depth > 0 && ![[$inst getMaster] isBlock]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend found {*}[restitch_sources [$input getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  lsort -unique $found
}

proc restitch_synchronizer {inst} {
  set sources [restitch_sources [[$inst findITerm D] getNet] 3]
  expr {[llength $sources] && $sources ne [list [restitch_clock_root [$inst findITerm CLK]]]}
}

proc restitch_units {order} {
  set units {}
  set pairs 0
  for {set i 0} {$i < [llength $order]} {incr i} {
    set inst [lindex $order $i]
    set next [lindex $order [expr {$i + 1}]]
    if {$next ne "" && [restitch_synchronizer $inst] && [restitch_pair $inst $next]} {
      lappend units [list $inst $next]
      incr i
      incr pairs
    } else {
      lappend units [list $inst]
    }
  }
  return [list $units $pairs]
}

# groups of units under one leaf net, with the centre of their flops
proc restitch_groups {units} {
  set groups [dict create]
  foreach unit $units {
    set leaf [[[lindex $unit 0] findITerm CLK] getNet]
    dict lappend groups $leaf $unit
  }
  set result {}
  dict for {leaf members} $groups {
    set sx 0
    set sy 0
    set n 0
    foreach unit $members {
      foreach inst $unit {
        lassign [$inst getLocation] x y
        incr sx $x
        incr sy $y
        incr n
      }
    }
    lappend result [list [expr {$sx / $n}] [expr {$sy / $n}] $members $n]
  }
  return $result
}

# a leaf's units from the one nearest to where the chain stands, each time to the nearest left
proc restitch_tour {units x y} {
  set order {}
  while {[llength $units]} {
    set best 0
    set best_distance -1
    for {set i 0} {$i < [llength $units]} {incr i} {
      lassign [[lindex $units $i 0] getLocation] ux uy
      set distance [expr {abs($ux - $x) + abs($uy - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $i
        set best_distance $distance
      }
    }
    set unit [lindex $units $best]
    set units [lreplace $units $best $best]
    lappend order {*}$unit
    lassign [[lindex $unit end] getLocation] x y
  }
  return [list $order $x $y]
}

# west along the lower half of a band and back east along the upper half, leaf by leaf
proc restitch_serpentine {groups} {
  set ys [lsort -integer [lmap group $groups { lindex $group 1 }]]
  set middle [lindex $ys [expr {[llength $ys] / 2}]]
  set lower {}
  set upper {}
  foreach group $groups {
    if {[lindex $group 1] < $middle} { lappend lower $group } else { lappend upper $group }
  }
  set order {}
  set x [expr {2 ** 31}]
  set y 0
  foreach group [concat [lsort -integer -decreasing -index 0 $lower] [lsort -integer -index 0 $upper]] {
    lassign [restitch_tour [lindex $group 2] $x $y] members x y
    lappend order {*}$members
  }
  return $order
}

# bands of equal flop count on clk, whole leaves to a band, as in the first stitch
set core_units {}
set pairs 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
  lassign [restitch_units [lindex $chains $chain]] units found
  lappend core_units {*}$units
  incr pairs $found
}
set core_groups [lsort -integer -index 1 [restitch_groups $core_units]]
set total 0
foreach group $core_groups { incr total [lindex $group 3] }

set orders {}
set band {}
set count 0
foreach group $core_groups {
  lappend band $group
  incr count [lindex $group 3]
  if {$count * $core_chains >= ([llength $orders] + 1) * $total && [llength $orders] < $core_chains - 1} {
    lappend orders [restitch_serpentine $band]
    set band {}
  }
}
lappend orders [restitch_serpentine $band]
lassign [restitch_units [lindex $chains $core_chains]] units found
incr pairs $found
lappend orders [restitch_serpentine [restitch_groups $units]]

set before 0
foreach order $chains { incr before [llength $order] }
set after 0
foreach order $orders { incr after [llength $order] }
if {[llength $orders] != $core_chains + 1 || $before != $after} {
  error "restitch: [llength $orders] chains and $after flops after, $before before"
}

set length_before 0
foreach order $chains {
  for {set i 1} {$i < [llength $order]} {incr i} {
    lassign [[lindex $order $i-1] getLocation] x0 y0
    lassign [[lindex $order $i] getLocation] x1 y1
    set length_before [expr {$length_before + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
}

# take every SI off its net, then stitch the new order
foreach order $chains {
  foreach inst $order { [$inst findITerm SI] disconnect }
}

set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
set hops 0
set crossings 0
set length 0
for {set chain 0} {$chain <= $core_chains} {incr chain} {
  set order [lindex $orders $chain]
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous_leaf ""
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set leaf [[$inst findITerm CLK] getNet]
    lassign [$inst getLocation] x y
    if {$previous_leaf ne ""} {
      set length [expr {$length + abs($x - $previous_x) + abs($y - $previous_y)}]
      incr hops
      if {$leaf ne $previous_leaf} { incr crossings }
    }
    set previous_leaf $leaf
    set previous_x $x
    set previous_y $y
    set previous [restitch_output_net $block $inst]
  }
  set gate_input [[$block findInst "scan_out_gate_$chain"] findITerm A]
  $gate_input disconnect
  $gate_input connect $previous
  set clock [expr {$chain == $core_chains ? "hclk" : "clk"}]
  puts $report "chain $chain $clock [llength $order] [lmap inst $order { $inst getName }]"
}
close $report

# buffers of the placement's repair that fed only SI pins now drive nothing
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && ([llength [$net getBTerms]] || [llength [$net getITerms]] > 1)} continue
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
    odb::dbInst_destroy $inst
    incr removed
    set again 1
  }
}
puts "scan restitch: [llength $orders] chains, $after flops, $pairs synchronizer pairs kept,\
  $crossings of $hops hops between clock leaves, [expr {$length / 1000}] um between flops\
  ([expr {$length_before / 1000}] um before),\
  $removed idle buffers removed"
