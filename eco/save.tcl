# the tree back to normal cells, then what the round changed against its start
foreach object [concat $tree_nets $tree_cells] {
  $object setDoNotTouch false
}

set final [placements]
set added 0
set resized 0
set moved 0
set touched {}
dict for {name entry} $final {
  if {![dict exists $before $name]} {
    incr added
    lappend touched $name
    continue
  }
  set start [dict get $before $name]
  if {[lindex $start 0] ne [lindex $entry 0]} { incr resized }
  if {[lrange $start 1 end] ne [lrange $entry 1 end]} { incr moved }
  if {$start ne $entry} { lappend touched $name }
}
set removed 0
dict for {name entry} $before {
  if {![dict exists $final $name]} {
    incr removed
    lappend touched $name
  }
}
puts "eco: cells added $added removed $removed resized $resized moved $moved"

set out [open [file rootname $::env(ECO_OUT)].changes w]
puts $out "added $added removed $removed resized $resized moved $moved"
puts $out [join [lsort $touched] \n]
close $out
write_db $::env(ECO_OUT)
