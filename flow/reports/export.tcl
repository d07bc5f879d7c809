# the placed design as DEF and Verilog, for sign-off, pictures and the equivalence check
# env: REPORT_DB, REPORT_OUT (a file name without extension)

read_db $::env(RESULTS_DIR)/$::env(REPORT_DB)
write_def $::env(REPORT_OUT).def
write_verilog -remove_cells [list $::env(TAP_CELL_NAME)] $::env(REPORT_OUT).v
