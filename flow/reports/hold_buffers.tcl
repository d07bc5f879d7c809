# hold-repair buffers by the class of the endpoints that they delay

read_db $::env(RESULTS_DIR)/$::env(REPORT_DB)
set block [ord::get_db_block]

# inverters count as wire, since every register drives its loads from QN through one
proc is_buffer {inst} {
  regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

proc output_net {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal]} { return [$pin getNet] }
  }
  return "NULL"
}

proc input_net {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal]} { return [$pin getNet] }
  }
  return "NULL"
}

# endpoint class of one sink pin; a register's data pin is split by what drives the chain
proc sink_class {pin start_class} {
  set inst [$pin getInst]
  set master [[$inst getMaster] getName]
  set name [$pin getMTerm]
  set name [$name getName]
  if {[[$inst getMaster] isBlock]} {
    regsub {\[[0-9]+\]$} $name "" group
    return "memory $master $group"
  }
  if {[regexp {^SDF} $master] && $name eq "SI"} { return "scan input" }
  if {[regexp {^SDF} $master] && $name eq "SE"} { return "scan enable" }
  if {[regexp {^(SDF|DFF)} $master]} { return "register data, from $start_class" }
  if {[regexp {^ICG} $master]} { return "clock gate enable, from $start_class" }
  return "logic $master/$name"
}

# what drives a chain: a port, a register, a memory or logic
proc start_class {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} { return "nothing" }
    if {[llength [$net getBTerms]] > 0} {
      foreach term [$net getBTerms] {
        if {[$term getIoType] eq "INPUT"} { return "input port" }
      }
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { set driver [$pin getInst] }
    }
    if {$driver eq ""} { return "nothing" }
    if {[[$driver getMaster] isBlock]} { return "memory" }
    set master [[$driver getMaster] getName]
    if {[regexp {^(SDF|DFF|DHL|DLL)} $master]} { return "register" }
    if {![is_buffer $driver]} { return "logic" }
    set net [input_net $driver]
  }
  return "logic"
}

# classes of every sink behind a buffer, through further buffers
proc sink_classes {net start depth} {
  set classes {}
  if {$net eq "NULL" || $depth > 64} { return $classes }
  foreach term [$net getBTerms] {
    if {[$term getIoType] eq "OUTPUT"} { lappend classes "output port" }
  }
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    set inst [$pin getInst]
    if {![[$inst getMaster] isBlock] && [is_buffer $inst]} {
      lappend classes {*}[sink_classes [output_net $inst] $start [expr {$depth + 1}]]
    } else {
      lappend classes [sink_class $pin $start]
    }
  }
  return [lsort -unique $classes]
}

set counts [dict create]
set total 0
foreach inst [$block getInsts] {
  if {![string match "hold*" [$inst getName]]} continue
  incr total
  set start [start_class [input_net $inst]]
  set classes [sink_classes [output_net $inst] $start 0]
  if {[llength $classes] == 1} {
    set class [lindex $classes 0]
  } elseif {[llength $classes] == 0} {
    set class "no sink"
  } else {
    set class "several: [join $classes {; }]"
    if {[llength $class] > 12} { set class "several classes" }
  }
  dict incr counts $class
}

if {$total == 0} { error "hold buffers: no instance named hold* in $::env(REPORT_DB)" }

set out [open $::env(REPORT_OUT) w]
puts $out [format "%-70s %7s" "endpoint class" buffers]
foreach {class count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
  puts $out [format "%-70s %7d" $class $count]
}
puts $out [format "%-70s %7d" total $total]
close $out
