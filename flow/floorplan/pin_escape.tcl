# the supply grid keeps clear of the pin edge of each memory: the router left shorts and spacing
# faults at the pins of every memory whose edge had an M5 strap, or the M3 and M4 pads of the
# rails' via stacks, within 2 um of it. The straps are cut beside the memory and the stacks there
# removed; the rails reach the grid at the next strap
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set reach [expr {round(3.0 * $dbu)}]
set margin [expr {round(0.6 * $dbu)}]

set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set pin_x ""
  foreach pin [$inst getITerms] {
    if {[$pin getSigType] in {POWER GROUND}} continue
    set pin_x [[$pin getBBox] xMin]
    break
  }
  if {$pin_x eq ""} continue
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set x0 [expr {[$box xMin] - $reach}]
    set x1 [$box xMin]
  } else {
    set x0 [$box xMax]
    set x1 [expr {[$box xMax] + $reach}]
  }
  lappend keepouts [list $x0 [expr {[$box yMin] - $margin}] $x1 [expr {[$box yMax] + $margin}]]
}

proc keepout_of {keepouts x y} {
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return $keepout }
  }
  return ""
}

set removed 0
set cut 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach shape [$swire getWires] {
      set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getBlockVia] }
        if {[[$via getBottomLayer] getName] ni {M2 M3 M4 M5 M6 M7}} continue
        if {[keepout_of $keepouts $x [expr {([$shape yMin] + [$shape yMax]) / 2}]] ne ""} {
          odb::dbSBox_destroy $shape
          incr removed
        }
        continue
      }
      set layer [$shape getTechLayer]
      if {[$layer getName] in {M3 M4 M6 M7}} {
        if {[keepout_of $keepouts $x [expr {([$shape yMin] + [$shape yMax]) / 2}]] ne ""} {
          odb::dbSBox_destroy $shape
          incr removed
        }
      } elseif {[$layer getName] eq "M5"} {
        # an M5 strap runs the height of the core: keep its parts above and below the memory
        foreach keepout $keepouts {
          lassign $keepout x0 y0 x1 y1
          if {$x < $x0 || $x > $x1 || [$shape yMax] <= $y0 || [$shape yMin] >= $y1} continue
          set xl [$shape xMin]
          set xh [$shape xMax]
          set yl [$shape yMin]
          set yh [$shape yMax]
          set type [$shape getWireShapeType]
          odb::dbSBox_destroy $shape
          if {$yl < $y0} { odb::dbSBox_create $swire $layer $xl $yl $xh $y0 $type }
          if {$yh > $y1} { odb::dbSBox_create $swire $layer $xl $y1 $xh $yh $type }
          incr cut
          break
        }
      }
    }
  }
}
puts "pin escape: $cut M5 straps cut and $removed shapes of via stacks removed beside [llength $keepouts] memories"
