# every endpoint that scan_en reaches, by clock, with the worst slack of its setup and hold checks;
# an endpoint without a clock or without either check ends the session with an error

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(REPORT_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

# with the tree built, the port budgets follow it
set tree [expr {[info exists ::env(REPORT_TREE)] && $::env(REPORT_TREE)}]
set ::clock_tree_built $tree
read_sdc $::env(REPORT_SDC)
if {$tree} {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

# worst slack by endpoint
proc timed_endpoints {side} {
  set paths [find_timing_paths -from [get_ports scan_en] -path_delay $side -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  set found [dict create]
  foreach path $paths {
    set name [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $found $name] || $slack < [dict get $found $name]} {
      dict set found $name $slack
    }
  }
  return $found
}

# registers and clock gates go by the clock at their CLK pin, the scan outputs by their chain
proc endpoint_clock {name} {
  if {[regexp {^scan_out\[(\d+)\]$} $name -> chain]} {
    return [expr {$chain == 15 ? "hclk" : "clk"}]
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    return none
  }
  set clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "lib_pin_name == CLK"]
  if {$clock_pin eq ""} {
    return none
  }
  set clocks [lmap clock [get_property $clock_pin clocks] { get_name $clock }]
  return [expr {[llength $clocks] == 1 ? $clocks : "none"}]
}

set ends [dict create clk {} hclk {} none {}]
foreach pin [get_fanout -from [get_ports scan_en] -endpoints_only -flat] {
  set name [get_full_name $pin]
  dict lappend ends [endpoint_clock $name] $name
}
set slacks [dict create max [timed_endpoints max] min [timed_endpoints min]]

set out [open $::env(REPORT_OUT) w]
puts $out "database $::env(REPORT_DB)"
puts $out "constraints [file tail $::env(REPORT_SDC)]"
puts $out "clocks [expr {$tree ? {propagated} : {ideal}}]"

set findings 0
dict for {clock names} $ends {
  set names [lsort -unique $names]
  if {$clock eq "none"} {
    foreach name $names {
      puts $out "no clock $name"
    }
    incr findings [llength $names]
    continue
  }
  set scan_enables [llength [lsearch -all $names */SE]]
  foreach side {max min} {
    set timed {}
    set missing {}
    foreach name $names {
      if {[dict exists $slacks $side $name]} {
        lappend timed [dict get $slacks $side $name]
      } else {
        lappend missing $name
      }
    }
    set worst [expr {[llength $timed] ? [format %.1f [tcl::mathfunc::min {*}$timed]] : "-"}]
    puts $out [format "%-5s %-5s endpoints %6d SE %6d timed %6d untimed %6d worst_slack_ps %s" $clock \
      [expr {$side eq "max" ? "setup" : "hold"}] [llength $names] $scan_enables [llength $timed] \
      [llength $missing] $worst]
    foreach name [lrange $missing 0 4] {
      puts $out "  untimed $name"
    }
    incr findings [llength $missing]
  }
}
close $out

# the worst setup and hold path into each clock, with the edges that the exceptions set
file delete $::env(REPORT_OUT).paths
foreach clock {clk hclk} {
  foreach side {max min} {
    report_checks -from [get_ports scan_en] -to [get_clocks $clock] -path_delay $side -format full_clock_expanded \
      -fields {fanout cap slew} -digits 1 -no_line_splits >> $::env(REPORT_OUT).paths
  }
}

if {$findings} {
  puts "scan enable: $findings findings, see $::env(REPORT_OUT)"
  exit 1
}
