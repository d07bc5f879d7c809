# legal places for new and resized cells only: every other cell is locked while the placer runs
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
  if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# the wires of every net on a new, resized or moved cell are routed again
set edited [placements]
set rerouted {}
dict for {name entry} $edited {
  if {[dict exists $before $name] && [dict get $before $name] eq $entry} continue
  foreach pin [[[ord::get_db_block] findInst $name] getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { lappend rerouted $net }
  }
}
set rerouted [lsort -unique $rerouted]
foreach net $rerouted {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: [llength $rerouted] nets to route again"
global_route -end_incremental -allow_congestion
detailed_route -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
  -output_drc $::env(REPORTS_DIR)/[file rootname [file tail $::env(ECO_OUT)]]_drc.rpt -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
