# clock tree by the stock builder, with a bound on skew
export CTS_ARGS = -buf_list {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L} \
  -max_skew 40 -repair_clock_nets
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/cts/before.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/cts/after.tcl

# the repair after the tree reads the implementation SDC again under a name of its own, since
# SDC_FILE is no longer set at that stage
export SKIP_CTS_REPAIR_TIMING = 1
export TSO_REPAIR_SDC = $(PROJECT_DIR)/flow/constraints/tso_impl.sdc

# hold is repaired at both corners with 10 ps to spare for the step from estimated to extracted wires
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# registers clocked after the mean arrival by the hook after the tree (flow/cts/after.tcl): the
# admission's ready register, whose data comes from the DMA port through the record count of the beat
# on the port
export TSO_LATE_CLOCK_REGISTERS = u_front.u_ingress.ready_q
