# global route with the layer adjustments of its hook, which placement does not read. The route goes
# on through overflow, so that the detailed router shows where the overflow stays
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/route/before_global.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose

# detailed route on M2 to M7. The kit has no antenna rules, so the repair after it finds nothing
export DETAILED_ROUTE_END_ITERATION = 40

# the fill, after the pin-edge keep-outs are gone
export PRE_FILLCELL_TCL = $(PROJECT_DIR)/flow/route/before_fill.tcl
