# floorplan: outline, pins, scan swap, macros, taps and supply grid
export CORE_UTILIZATION = 52
export CORE_ASPECT_RATIO = 0.25
export CORE_MARGIN = 2

export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/dont_use.tcl
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/floorplan/pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan/swap.tcl

# the rows are cut beside each macro by the tap script; the placer keeps 1 um clear of it
export MACRO_PLACE_HALO = 1 1
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/floorplan/macros.tcl
export TAPCELL_TCL = $(PROJECT_DIR)/flow/floorplan/tapcell.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/floorplan/pdn.tcl
export POST_PDN_TCL = $(PROJECT_DIR)/flow/floorplan/pin_escape.tcl
