source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(REPORT_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

# a routed layout is timed with its tree and extracted wires; where extraction refuses the layout
# (shorts), the wires are estimated from the placement and the report says so
set routed [expr {[info exists ::env(REPORT_ROUTED)] && $::env(REPORT_ROUTED)}]
set ::clock_tree_built $routed
read_sdc $::env(REPORT_SDC)
set parasitics placement
if {$routed} {
  set_propagated_clock [all_clocks]
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  define_process_corner -ext_model_index 0 X
  if {[catch {extract_parasitics -ext_model_file $::env(RCX_RULES)}]} {
    estimate_parasitics -placement
  } else {
    # the extraction lands on one corner only, and the other was timed without wires (run 16: 81 ps
    # of false hold misses at the memories), so the wires are written once and read for each corner
    set spef [file rootname $::env(REPORT_OUT)].spef
    write_spef $spef
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $spef
    }
    # the port budgets count from a register found at the mean clock arrival, so the constraints are
    # read again once the wires are extracted
    read_sdc $::env(REPORT_SDC)
    set_propagated_clock [all_clocks]
    set parasitics extracted
  }
} else {
  estimate_parasitics -placement
}

set out [open $::env(REPORT_OUT) w]
puts $out "database $::env(REPORT_DB)"
puts $out "constraints [file tail $::env(REPORT_SDC)]"
puts $out "parasitics $parasitics"
foreach corner $::env(CORNERS) {
  puts $out [format "%-5s setup_worst_ps %.1f setup_tns_ps %.1f hold_worst_ps %.1f hold_tns_ps %.1f" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}

# cells by threshold voltage; SLVT is to stay at or below a quarter of the cells
set counts [dict create L 0 R 0 SL 0]
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt] && ![regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} {
    dict incr counts $vt
    incr total
  }
}
puts $out [format "cells %d LVT %d RVT %d SLVT %d (%.1f%%)" $total [dict get $counts L] [dict get $counts R] \
  [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / max($total, 1)}]]
close $out

# worst paths by group, with their stages
report_checks -path_delay max -corner slow -group_path_count 12 -no_line_splits -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 >> $::env(REPORT_OUT)
report_checks -path_delay max -corner slow -group_path_count 200 -endpoint_path_count 1 \
  -format end -digits 1 >> $::env(REPORT_OUT)
