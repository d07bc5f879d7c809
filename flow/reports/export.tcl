# OpenROAD and sign-off read the layout as DEF

read_db $::env(RESULTS_DIR)/$::env(REPORT_DB)
write_def $::env(REPORT_OUT).def
write_verilog -remove_cells [list $::env(TAP_CELL_NAME)] $::env(REPORT_OUT).v
