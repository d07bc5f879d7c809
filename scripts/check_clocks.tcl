# Holds a routed DEF of tso to the clock tree's skew and insertion delay for each clock, and to the
# spread of the registers on port paths around the mean clock arrival that the port budgets count
# from. Run in OpenROAD:
#   CHECK_DEF=6_final.def CHECK_SDC=flow/constraints/tso_func.sdc openroad -exit scripts/check_clocks.tcl
# CHECK_SPEF takes extracted wires (sign-off's parasitics/SS.spef), else they are estimated from
# the placement. CHECK_CORNER is slow (default) or fast. Limits in ps: CHECK_MAX_SKEW (default 75),
# CHECK_MAX_INSERTION (450) and CHECK_MAX_PORT_OFFSET (30). Prints a line a clock and one line per
# finding, and exits 1 if there is any.

set platform $::env(FLOW_HOME)/platforms/asap7
proc limit {name default} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}
# the skew that the worst setup paths at 0.94 ns can carry, as the specification's Clocking section
# derives it; the plan's 60 ps was an estimate before layout
set max_skew [limit CHECK_MAX_SKEW 75]
set max_insertion [limit CHECK_MAX_INSERTION 450]
set max_port_offset [limit CHECK_MAX_PORT_OFFSET 30]
set corner [limit CHECK_CORNER slow]
set findings {}

# views of the corner
set library [dict get {slow SS fast FF} $corner]
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${library}_nldm_${date}.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${library}_nldm_220123.lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory {fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeregfile_128x64} {
  read_lef $platform/lef/$memory.lef
  read_liberty $platform/lib/NLDM/$memory.lib
}
read_def $::env(CHECK_DEF)

# the clocks alone are judged here, so the port budgets are read without the arrival at the
# registers, which takes minutes to find
set ::clock_tree_built 0
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(CHECK_SPEF)]} {
  read_spef $::env(CHECK_SPEF)
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

source [file join [file dirname [info script]] port_registers.tcl]

set port_registers [dict create]
foreach name [port_registers] {
  dict set port_registers $name 1
}
puts "registers on port paths: [dict size $port_registers]"

# arrivals are found once, ahead of the queries
sta::worst_slack_cmd max
foreach clock [all_clocks] {
  set name [get_name $clock]
  set latencies {}
  set port_latencies {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {$cell eq "NULL" || [get_property $cell is_macro]} continue
    set latency [arrival $pin]
    if {$latency eq ""} continue
    lappend latencies $latency
    set inst_name [[sta::sta_to_db_inst $cell] getName]
    if {[dict exists $port_registers $inst_name]} { lappend port_latencies [list $latency $inst_name] }
  }
  if {![llength $latencies]} {
    lappend findings "clock $name reaches no register"
    continue
  }
  set low [tcl::mathfunc::min {*}$latencies]
  set high [tcl::mathfunc::max {*}$latencies]
  set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  set offset 0.0
  set farthest ""
  foreach entry $port_latencies {
    lassign $entry latency inst_name
    if {abs($latency - $mean) > $offset} {
      set offset [expr {abs($latency - $mean)}]
      set farthest [format "%s at %.1f ps" $inst_name $latency]
    }
  }
  puts [format "%s %s registers %d insertion %.1f to %.1f ps (mean %.1f) skew %.1f ps port registers %d within %.1f ps of the mean" \
    $name $corner [llength $latencies] $low $high $mean [expr {$high - $low}] [llength $port_latencies] $offset]
  if {$high - $low > $max_skew} {
    lappend findings [format "clock %s: skew %.1f ps is over %s ps" $name [expr {$high - $low}] $max_skew]
  }
  if {$high > $max_insertion} {
    lappend findings [format "clock %s: insertion delay %.1f ps is over %s ps" $name $high $max_insertion]
  }
  if {$offset > $max_port_offset} {
    lappend findings [format "clock %s: a register on a port path is %.1f ps off the mean arrival, over %s ps (%s)" $name $offset $max_port_offset $farthest]
  }
}
foreach finding $findings { puts "finding: $finding" }
exit [expr {[llength $findings] > 0}]
