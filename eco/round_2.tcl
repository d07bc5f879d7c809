# round 2: hold in shift mode, with scan_en high and both clocks at 10 ns
source $::env(ECO_SCRIPTS)/load.tcl

# the hold margin of round 1
set hold_margin 10

if {[worst_slack -min] < $hold_margin} {
  remove_fillers
  source $::env(FASTROUTE_TCL)
  global_route -start_incremental
  repair_timing -hold -hold_margin $hold_margin {*}$::env(ECO_HOLD_ARGS)
  source $::env(ECO_SCRIPTS)/reroute.tcl
} else {
  puts "eco: nothing to fix"
}

source $::env(ECO_SCRIPTS)/save.tcl
