# round 1: setup and hold in functional mode at the raised clock
source $::env(ECO_SCRIPTS)/load.tcl

if {[worst_slack -max] < 0 || [worst_slack -min] < 0} {
  remove_fillers
  source $::env(FASTROUTE_TCL)
  global_route -start_incremental

  # sizes, Vt and buffers only. Pins are not swapped and gates are not cloned, so that the logic
  # stays as synthesis left it, and the closing pass is left out, since it may change the tree.
  # ECO_HOLD_ARGS holds the router's own options that keep hold repair to the ends that miss
  if {[worst_slack -max] < 0} {
    repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_gate_cloning -skip_last_gasp
  }
  if {[worst_slack -min] < 0} {
    repair_timing -hold -hold_margin 0 {*}$::env(ECO_HOLD_ARGS)
  }
  source $::env(ECO_SCRIPTS)/reroute.tcl
} else {
  puts "eco: nothing to fix"
}

source $::env(ECO_SCRIPTS)/save.tcl
