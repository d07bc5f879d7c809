# after global placement: the scan chains by location, then the mouths of the pin channels open
# again, since legal placement refuses the taps and end caps that lie under their blockages
source [file join [file dirname [info script]] scan stitch.tcl]
global_connect

foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

# port nets stay as the port buffering left them: in run 28 the placement's timing repair folded the
# buffer of dma_tvalid into an AND gate, and sign-off requires a buffer between each port and its logic
set held 0
foreach port [[ord::get_db_block] getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$port getSigType] in {POWER GROUND} || [$port getName] in {clk hclk}} continue
  set terms [$net getITerms]
  if {[llength $terms] != 1} continue
  set master [[[lindex $terms 0] getInst] getMaster]
  if {![regexp {^(BUF|INV)} [$master getName]]} continue
  $net setDoNotTouch 1
  incr held
}
puts "port nets held: $held"

# Keep-outs at the pin edges of the memories, from legal placement on: no cell stands within 1.5 um
# of a memory's pin edge, beside the memory and 3 um beyond its ends, where the rows ran full up to
# the edge and the detailed router stopped with faults at the pins (runs 34, 37B and 37C, most at the
# lower end of header bank 2's pins and along output buffer bank 1's). The taps and end caps that
# stand there stay, so the keep-outs are cut around them, row by row.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set keep_width [expr {round(1.5 * $dbu)}]
set keep_beyond [expr {round(3.0 * $dbu)}]

set fixed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED" &&
      [$inst getPlacementStatus] ne "FIXED"} continue
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set keepouts 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set pin_x ""
  foreach pin [$inst getITerms] {
    if {[$pin getSigType] in {POWER GROUND}} continue
    set pin_x [[$pin getBBox] xMin]
    break
  }
  if {$pin_x eq ""} { error "pin keep-out: no signal pin on [$inst getName]" }
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set x0 [expr {[$box xMin] - $keep_width}]
    set x1 [$box xMin]
  } else {
    set x0 [$box xMax]
    set x1 [expr {[$box xMax] + $keep_width}]
  }
  set y0 [expr {[$box yMin] - $keep_beyond}]
  set y1 [expr {[$box yMax] + $keep_beyond}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set ry0 [$row_box yMin]
    set ry1 [$row_box yMax]
    if {$ry1 <= $y0 || $ry0 >= $y1} continue
    set lo [expr {max($x0, [$row_box xMin])}]
    set hi [expr {min($x1, [$row_box xMax])}]
    if {$hi <= $lo} continue
    # the row's span inside the keep-out, less the fixed cells on it
    set cuts {}
    foreach cell $fixed {
      lassign $cell cx0 cy0 cx1 cy1
      if {$cy1 <= $ry0 || $cy0 >= $ry1 || $cx1 <= $lo || $cx0 >= $hi} continue
      lappend cuts [list $cx0 $cx1]
    }
    set start $lo
    foreach cut [lsort -integer -index 0 $cuts] {
      lassign $cut cx0 cx1
      if {$cx0 > $start} {
        odb::dbBlockage_create $block $start $ry0 $cx0 $ry1
        incr keepouts
      }
      set start [expr {max($start, $cx1)}]
    }
    if {$hi > $start} {
      odb::dbBlockage_create $block $start $ry0 $hi $ry1
      incr keepouts
    }
  }
}
puts "pin keep-outs: $keepouts pieces"
