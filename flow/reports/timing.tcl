source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(REPORT_DB)
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set out [open $::env(REPORT_OUT) w]
puts $out "database $::env(REPORT_DB)"
puts $out "constraints [file tail $::env(REPORT_SDC)]"
foreach corner $::env(CORNERS) {
  puts $out [format "%-5s setup_worst_ps %.1f setup_tns_ps %.1f hold_worst_ps %.1f hold_tns_ps %.1f" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}

# cells by threshold voltage; SLVT is to stay at or below a quarter of the cells
set counts [dict create L 0 R 0 SL 0]
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt] && ![string match TAPCELL* [[$inst getMaster] getName]]} {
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
