# Holds a placed DEF of tso and the flow's settings to the floorplan and scan plan. Run in OpenROAD:
#   CHECK_DEF=placed.def CHECK_CONFIG=flow/config.mk openroad -exit scripts/check_floorplan.tcl
# Prints one line per finding and exits 1 if there is any. CHECK_GLOBAL=1 is for a global placement,
# whose cells may still lie over the macros.

set platform $::env(FLOW_HOME)/platforms/asap7
set findings {}

proc finding {text} {
  upvar #0 findings findings
  lappend findings $text
}

# the flow's settings, as config.mk and the files that it includes from its folder assign them
set settings [dict create]
proc read_settings {file} {
  upvar #0 settings settings
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    } elseif {[regexp {^\s*include\s+\$\(FLOW_DIR\)(\S+)} $line -> included]} {
      read_settings [file join [file dirname $file] $included]
    }
  }
  close $channel
}
read_settings $::env(CHECK_CONFIG)

proc setting {name} {
  upvar #0 settings settings
  if {![dict exists $settings $name]} {
    finding "setting $name is missing"
    return ""
  }
  dict get $settings $name
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory {fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeregfile_128x64} {
  read_lef $platform/lef/$memory.lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} {
  upvar #0 dbu dbu
  expr {double($value) / $dbu}
}

set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set die [$block getDieArea]

# settings: the outline frozen with the RTL (what 52% utilization at 4:1 gave), and layers
set frozen_die {0 0 552.509 141.127}
set frozen_core {2.052 2.160 550.476 139.050}
foreach {name frozen box} [list DIE_AREA $frozen_die $die CORE_AREA $frozen_core $core] {
  set value [setting $name]
  if {$value ne "" && [llength $value] == 4} {
    foreach a $value b $frozen {
      if {abs($a - $b) > 0.001} {
        finding "$name is $value, frozen at $frozen"
        break
      }
    }
  } elseif {$value ne ""} {
    finding "$name is $value, frozen at $frozen"
  }
  foreach a [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] b $frozen {
    if {abs($a - $b) > 0.001} {
      finding "the layout's [string tolower [lindex [split $name _] 0]] is not the frozen $frozen"
      break
    }
  }
}
set ratio [expr {($core_x1 - $core_x0) / ($core_y1 - $core_y0)}]
if {abs($ratio - 4.0) > 0.08} {
  finding [format "core is %.1f by %.1f um, not 4:1" [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]
}
if {[setting MIN_ROUTING_LAYER] ne "M2" || [setting MAX_ROUTING_LAYER] ne "M7"} {
  finding "signal layers [setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER], planned M2 to M7"
}

# cells and macros over the core, fill and decap aside; the placed design carries the scan flops
# and repair buffers, so it may stand some points above the start
set cell_area 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set utilization [expr {100.0 * $cell_area / (($core_x1 - $core_x0) * ($core_y1 - $core_y0))}]
if {$utilization < 50.0 || $utilization > 68.0} {
  finding [format "utilization %.1f%% of the core, outside 50%% to 68%%" $utilization]
}

# memories by role, in bank order
proc bank {inst} {
  lindex [regexp -all -inline {\[(\d+)\\?\]} [$inst getName]] end
}
set roles {context fakeram_256x128 resync fakeram_256x64 header fakeram7_64x256 output fakeregfile_128x64}
set counts {context 8 resync 4 header 4 output 8}
dict for {role master} $roles {
  set found {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [bank $inst] $inst]
    }
  }
  set memories($role) [lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }]
  if {[llength $memories($role)] != [dict get $counts $role]} {
    finding "$role banks: [llength $memories($role)], planned [dict get $counts $role]"
  }
}

proc box {inst} {
  set box [$inst getBBox]
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

# each macro N or FN; a facing pair is FN then N with a pin channel of 14 um at least between them
proc check_pairs {role} {
  upvar #0 memories memories
  foreach {west east} $memories($role) {
    if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
      finding "$role pair [$west getName], [$east getName]: orientations [$west getOrient] [$east getOrient], planned FN then N"
      continue
    }
    set gap [expr {[lindex [box $east] 0] - [lindex [box $west] 2]}]
    if {$gap < 14.0} {
      finding [format "$role pair [$west getName], [$east getName]: pin channel %.2f um" $gap]
    }
  }
}

# context banks: one row on the south edge from the west end, four facing pairs
check_pairs context
set previous ""
foreach inst $memories(context) {
  lassign [box $inst] x0 y0 x1 y1
  if {abs($y0 - $core_y0) > 0.5} {
    finding "context bank [$inst getName] is not on the south edge"
  }
  if {$previous ne "" && $x0 < [lindex [box $previous] 2]} {
    finding "context bank [$inst getName] is out of order"
  }
  set previous $inst
}
set control_x1 [lindex [box [lindex $memories(context) end]] 2]
if {abs([lindex [box [lindex $memories(context) 0]] 0] - $core_x0) > 1.0} {
  finding "the context row does not start at the west end"
}
if {$control_x1 - $core_x0 > 210.0} {
  finding [format "the control region is %.1f um wide" [expr {$control_x1 - $core_x0}]]
}

# resync banks: north edge, two facing pairs east of the control region, at least 10 um clear of it
# so that the control band's wires pass below them
check_pairs resync
foreach inst $memories(resync) {
  lassign [box $inst] x0 y0 x1 y1
  if {abs($y1 - $core_y1) > 0.5 || $x0 < $control_x1 + 10.0 || $x0 > $control_x1 + 115.0} {
    finding [format "resync bank [$inst getName] is not on the north edge 10 to 115 um east of the control region (x = %.1f um)" $x0]
  }
}

# byte lanes: 64 equal slices east of the control region
set lanes_x0 [expr {$control_x1 + 2.0}]
set lane_width [expr {($core_x1 - $lanes_x0) / 64.0}]
proc lane_span {first last} {
  upvar #0 lanes_x0 lanes_x0 lane_width lane_width
  list [expr {$lanes_x0 + $first * $lane_width}] [expr {$lanes_x0 + ($last + 1) * $lane_width}]
}

# header store banks: north edge, each pin edge within 40 um of the lanes whose bytes the bank
# holds (32 lanes each)
foreach inst $memories(header) {
  lassign [box $inst] x0 y0 x1 y1
  set half [expr {[bank $inst] % 2}]
  lassign [lane_span [expr {32 * $half}] [expr {32 * $half + 31}]] span_x0 span_x1
  if {abs($y1 - $core_y1) > 0.5} {
    finding "header bank [$inst getName] is not on the north edge"
  }
  set pin_x [expr {[$inst getOrient] eq "MY" ? $x1 : $x0}]
  if {$pin_x < $span_x0 - 40.0 || $pin_x > $span_x1 + 40.0} {
    finding [format "header bank [$inst getName]: pin edge at x = %.1f um, more than 40 um from its lanes" $pin_x]
  }
  if {[$inst getOrient] ni {R0 MY}} {
    finding "header bank [$inst getName]: orientation [$inst getOrient]"
  }
}

# output buffer banks: south edge, bank j centred under lanes 8j to 8j+7
foreach inst $memories(output) {
  lassign [box $inst] x0 y0 x1 y1
  lassign [lane_span [expr {8 * [bank $inst]}] [expr {8 * [bank $inst] + 7}]] span_x0 span_x1
  set centre [expr {($x0 + $x1) / 2.0}]
  if {abs($y0 - $core_y0) > 0.5 || $centre < $span_x0 || $centre > $span_x1} {
    finding "output bank [$inst getName] is not on the south edge under its lanes"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    finding "output bank [$inst getName]: orientation [$inst getOrient]"
  }
}

# the middle of the datapath, where the rotators' cross-lane wires are densest, holds no memory
# within 30 um on either edge
set middle [lindex [lane_span 32 32] 0]
foreach inst [concat $memories(header) $memories(output)] {
  lassign [box $inst] x0 y0 x1 y1
  if {$x1 > $middle - 30.0 && $x0 < $middle + 30.0} {
    finding [format "[$inst getName] lies within 30 um of the middle of the datapath (x = %.1f um)" $middle]
  }
}

# keep-outs: no row within the halo of a macro, no cell centred on a macro, and no row under
# 14 um wide
set halo 0.25
foreach row [$block getRows] {
  set box [$row getBBox]
  set x0 [um [$box xMin]]
  set x1 [um [$box xMax]]
  set y0 [um [$box yMin]]
  set y1 [um [$box yMax]]
  if {$x1 - $x0 < 14.0} {
    finding [format "row [$row getName] is %.2f um wide" [expr {$x1 - $x0}]]
  }
  foreach macro $macros {
    lassign [box $macro] mx0 my0 mx1 my1
    if {$x1 > $mx0 - $halo && $x0 < $mx1 + $halo && $y1 > $my0 && $y0 < $my1} {
      finding "row [$row getName] runs into the halo of [$macro getName]"
    }
  }
}
foreach inst [expr {[info exists ::env(CHECK_GLOBAL)] && $::env(CHECK_GLOBAL) ? {} : [$block getInsts]}] {
  if {[[$inst getMaster] isBlock]} continue
  lassign [box $inst] x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2.0}]
  set y [expr {($y0 + $y1) / 2.0}]
  foreach macro $macros {
    lassign [box $macro] mx0 my0 mx1 my1
    if {$x > $mx0 && $x < $mx1 && $y > $my0 && $y < $my1} {
      finding "cell [$inst getName] lies on [$macro getName]"
      break
    }
  }
}

# pins: sides by interface, stream bytes by lane, clock at the middle of the north edge
proc side {port} {
  upvar #0 die die
  set box [$port getBBox]
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  return inside
}
set middle [um [expr {([$die xMin] + [$die xMax]) / 2}]]
foreach port [$block getBTerms] {
  set name [$port getName]
  set where [side $port]
  switch -glob $name {
    dma_* { set planned north }
    cry_* { set planned south }
    ahb_* - cpl_* - hclk { set planned west }
    scan_* { set planned east }
    clk - rst_n { set planned north }
    default { set planned "" }
  }
  if {$planned eq ""} continue
  if {$where ne $planned} {
    finding "pin $name is on the $where edge, planned $planned"
    continue
  }
  if {[regexp {^(dma|cry)_(tdata|tkeep)\[(\d+)\]$} $name -> stream bus bit]} {
    set lane [expr {$bus eq "tdata" ? $bit / 8 : $bit}]
    lassign [lane_span $lane $lane] span_x0 span_x1
    set x [um [[$port getBBox] xMin]]
    if {$x < $span_x0 - 0.1 || $x > $span_x1 + 0.1} {
      finding "pin $name is not at lane $lane"
    }
  }
  if {$name in {clk rst_n}} {
    set x [um [[$port getBBox] xMin]]
    if {abs($x - $middle) > 5.0} {
      finding [format "pin $name is %.1f um from the middle of the north edge" [expr {$x - $middle}]]
    }
  }
}

# scan chains: sixteen, from scan_in[k] through SI and QN to scan_out[k], fifteen on clk and one
# on hclk, each flop in one chain, and no chain with a synchronizer's first stage that feeds
# anything but its second stage
proc clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach port [$net getBTerms] { return [$port getName] }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { set driver [$pin getInst] }
    }
    if {$driver eq ""} { return "" }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      foreach pin [$driver getITerms] {
        if {[$pin isInputSignal]} { set net [$pin getNet] }
      }
    } else {
      return ""
    }
  }
  return ""
}

# the AND gate at the end of a chain, entered on its other input than scan_en
proc scan_out_gate {inst pin} {
  if {![string match AND2* [[$inst getMaster] getName]]} { return 0 }
  foreach input [$inst getITerms] {
    if {[$input isInputSignal] && $input ne $pin && [$input getNet] ne "NULL"
        && [source_port [$input getNet]] eq "scan_en"} {
      return 1
    }
  }
  return 0
}

# the loads of a net, seen through buffers and inverters that repair adds, and the scan output gates
proc loads_of {net} {
  set found {}
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "OUTPUT"} { lappend found [list port [$port getName]] }
  }
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    set inst [$pin getInst]
    if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]] || [scan_out_gate $inst $pin]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[loads_of [$output getNet]]
        }
      }
    } else {
      lappend found [list $pin [[$pin getMTerm] getName]]
    }
  }
  return $found
}

# the port behind a net, through buffers and pairs of inverters
proc source_port {net} {
  set inverted 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT" && !$inverted} { return [$port getName] }
    }
    set next "NULL"
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal] && [regexp {^(BUF|HB|INV|CKINV)} [[[$pin getInst] getMaster] getName] -> kind]} {
        set inverted [expr {$inverted ^ [string match *INV $kind]}]
        foreach input [[$pin getInst] getITerms] {
          if {[$input isInputSignal]} { set next [$input getNet] }
        }
      }
    }
    set net $next
  }
  return ""
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
    if {[source_port [[$inst findITerm SE] getNet]] ne "scan_en"} {
      finding "scan flop [$inst getName] has SE off scan_en"
    }
  }
}
set chained 0
set clocks {}
for {set chain 0} {$chain < 16} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  set chain_clocks {}
  set length 0
  set ended 0
  while {$net ne "NULL" && $length <= $scan_flops} {
    set next ""
    foreach load [loads_of $net] {
      lassign $load pin name
      if {$pin eq "port" && $name eq "scan_out\[$chain\]"} {
        set ended 1
      } elseif {$pin ne "port" && $name eq "SI"} {
        set next [$pin getInst]
      }
    }
    if {$next eq ""} break
    incr length
    lappend chain_clocks [clock_of $next]
    set net [[$next findITerm QN] getNet]
  }
  set chain_clocks [lsort -unique $chain_clocks]
  if {!$ended || !$length} {
    finding "chain $chain does not run from scan_in\[$chain\] to scan_out\[$chain\]"
  } elseif {[llength $chain_clocks] != 1} {
    finding "chain $chain mixes clocks $chain_clocks"
  } else {
    lappend clocks [lindex $chain_clocks 0]
  }
  incr chained $length
}
if {[llength [lsearch -all $clocks clk]] != 15 || [llength [lsearch -all $clocks hclk]] != 1} {
  finding "chains by clock: $clocks, planned fifteen on clk and one on hclk"
}
# each scan output is gated with scan_en, behind the buffers that repair adds at the port
proc driver_of {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} { return [$pin getInst] }
  }
  return ""
}
for {set chain 0} {$chain < 16} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  set driver [expr {$port eq "NULL" || [$port getNet] eq "NULL" ? "" : [driver_of [$port getNet]]}]
  while {$driver ne "" && [regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
    set driver [driver_of [[$driver findITerm A] getNet]]
  }
  if {$driver eq "" || ![string match AND2* [[$driver getMaster] getName]]
      || ![scan_out_gate $driver [$driver findITerm A]]} {
    finding "scan_out\[$chain\] is not gated with scan_en"
  }
}
if {$chained != $scan_flops} {
  finding "$chained of $scan_flops scan flops are in chains"
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match SDFH* [[$inst getMaster] getName]] || ![regexp {^(.*)sync_q1} $name -> prefix]} continue
  foreach load [loads_of [[$inst findITerm QN] getNet]] {
    lassign $load pin pin_name
    if {$pin eq "port"} {
      finding "synchronizer first stage $name ends a chain"
    } elseif {![string match "${prefix}sync_q2*" [[$pin getInst] getName]]} {
      finding "synchronizer first stage $name drives [[$pin getInst] getName]"
    }
  }
}

puts [format "check_floorplan: core %.1f x %.1f um, utilization %.1f%%, %d macros, %d scan flops in %d chains" \
  [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $utilization [llength $macros] $chained 16]
foreach text $findings {
  puts "FAIL $text"
}
if {[llength $findings]} {
  puts "check_floorplan: [llength $findings] findings"
  exit 1
}
puts "check_floorplan: pass"
