source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(REPORT_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file rootname $::env(REPORT_OUT)].spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
# the port budgets count from a register found at the mean clock arrival, so the constraints are
# read again once the wires are extracted
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]

# paths that the design review names, each as its start and end points
set ready [get_cells {u_front.u_ingress.ready_q*}]
set held [get_cells {u_front.u_tracker.held_*}]
set checks [list \
  "host_flow_match" [get_ports {dma_tuser*}] $ready \
  "host_hold" [get_cells {u_front.host_lost*}] $ready \
  "state_queue_to_cutter" $held [get_cells {u_front.u_cutter.*}] \
  "state_queue_pop" [get_cells {u_front.u_cutter.*}] $held]

set out [open $::env(REPORT_OUT) w]
puts $out "database $::env(REPORT_DB)"
puts $out "constraints [file tail $::env(REPORT_SDC)]"
foreach {name from to} $checks {
  if {[llength $from] == 0 || [llength $to] == 0} {
    error "review path $name: no start or end point found"
  }
  foreach corner $::env(CORNERS) {
    set paths [find_timing_paths -from $from -to $to -path_delay max -corner $corner -group_path_count 1]
    if {[llength $paths] == 0} {
      error "review path $name: no timed path at $corner"
    }
    set path [lindex $paths 0]
    puts $out [format "%-22s %-5s setup_ps %7.1f from %s to %s" $name $corner [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
close $out

foreach {name from to} $checks {
  report_checks -from $from -to $to -path_delay max -corner slow -fields {fanout cap slew} -digits 1 \
    -no_line_splits >> $::env(REPORT_OUT).paths
}
