source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_DB)

write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)

# taps, fillers and decaps have no function, so they stay out of the netlist
write_verilog -remove_cells [find_physical_only_masters] $::env(HANDOFF_NETLIST)
