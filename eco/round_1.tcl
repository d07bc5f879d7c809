# round 1: setup and hold in functional mode at the raised clock
source $::env(ECO_SCRIPTS)/load.tcl

# hold is brought back to the base flow's margin, which routing wears down at the fast corner. A top
# that times the block flat reads its hold a few ps worse than the block alone
set hold_margin 10

# setup is repaired to a margin, because the repair stops at its own estimate of the wires and the
# extracted wires of the rerouted nets can take back a few ps
set setup_margin 5

if {[worst_slack -max] < $setup_margin || [worst_slack -min] < $hold_margin} {
  remove_fillers
  source $::env(FASTROUTE_TCL)
  global_route -start_incremental

  # sizes, Vt and buffers only. Pins are not swapped and gates are not cloned, so that the logic
  # stays as synthesis left it, and the closing pass is left out, since it may change the tree.
  # ECO_HOLD_ARGS holds the router's own options that keep hold repair to the ends that miss
  if {[worst_slack -max] < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning -skip_last_gasp
  }
  if {[worst_slack -min] < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin {*}$::env(ECO_HOLD_ARGS)
  }
  source $::env(ECO_SCRIPTS)/reroute.tcl
} else {
  puts "eco: nothing to fix"
}

source $::env(ECO_SCRIPTS)/save.tcl
