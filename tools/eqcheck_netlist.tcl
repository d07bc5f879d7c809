# the netlist of a flow database for eqcheck: taps out, and the scan outputs taken off, since the
# reference from the RTL has them tied low

read_db $::env(RESULTS_DIR)/$::env(REPORT_DB)
set block [ord::get_db_block]
foreach port [$block getBTerms] {
  if {[string match {scan_out*} [$port getName]]} {
    # the flow holds every port's net, and a held net keeps its ports
    [$port getNet] setDoNotTouch 0
    odb::dbBTerm_destroy $port
  }
}
write_verilog -remove_cells [list $::env(TAP_CELL_NAME)] $::env(REPORT_OUT)
