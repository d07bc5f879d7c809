# the round's database on extracted wires at both corners, under the constraints of one mode

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_IN)
source $::env(PLATFORM_DIR)/setRC.tcl

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# extraction; the platform gives M8 and M9 no resistance, so they take the rules' values
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file rootname $::env(ECO_OUT)].spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
# the port budgets count from a register found at the mean clock arrival, so the constraints are
# read again once the wires are extracted
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# the tree is frozen: its nets, buffers, gates and registers are kept from the repairs, which
# would otherwise resize clock buffers and registers on their own
set tree_nets {}
set tree_cells {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  lappend tree_nets $net
  foreach pin [$net getITerms] {
    lappend tree_cells [$pin getInst]
  }
}
set tree_cells [lsort -unique $tree_cells]
foreach object [concat $tree_nets $tree_cells] {
  $object setDoNotTouch true
}

# cells by name, with their masters and places, fill aside
proc placements {} {
  set result [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    dict set result [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $result
}
set before [placements]

foreach corner $::env(CORNERS) {
  puts [format "eco: before %-4s setup %.1f ps (tns %.1f) hold %.1f ps (tns %.1f)" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
