# Holds a placed or routed DEF of tso to its utilization and threshold-voltage limits. Run in OpenROAD:
#   CHECK_DEF=6_final.def openroad -exit scripts/check_area.tcl
# CHECK_MAX_UTILIZATION (percent of the core under cells, taps and macros, fill aside; default 70)
# and CHECK_MAX_SLVT (percent of the logic cells that are SLVT; default 25) set the limits. Prints
# the figures and one line per finding, and exits 1 if there is any.

set platform $::env(FLOW_HOME)/platforms/asap7
set max_utilization [expr {[info exists ::env(CHECK_MAX_UTILIZATION)] ? $::env(CHECK_MAX_UTILIZATION) : 70}]
set max_slvt [expr {[info exists ::env(CHECK_MAX_SLVT)] ? $::env(CHECK_MAX_SLVT) : 25}]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory {fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeregfile_128x64} {
  read_lef $platform/lef/$memory.lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

# area by kind; fill and decap are left out of the utilization, taps are counted
set used 0.0
set cells 0
set slvt 0
set placed 1
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![$inst isPlaced]} { set placed 0 }
  if {[regexp {^(FILLER|DECAP)} $name]} continue
  set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock] || [string match TAPCELL* $name]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL $name]} { incr slvt }
}
set utilization [expr {100.0 * $used / $core_area}]
set slvt_share [expr {100.0 * $slvt / max($cells, 1)}]
puts [format "utilization %.1f%% (%.0f of %.0f um2), limit %s%%" $utilization $used $core_area $max_utilization]
puts [format "slvt %.1f%% (%d of %d logic cells), limit %s%%" $slvt_share $slvt $cells $max_slvt]

set findings {}
if {!$cells} { lappend findings "no logic cells in $::env(CHECK_DEF)" }
if {!$placed} { lappend findings "not every instance is placed" }
if {$utilization > $max_utilization} {
  lappend findings [format "utilization %.1f%% is over %s%%" $utilization $max_utilization]
}
if {$slvt_share > $max_slvt} {
  lappend findings [format "SLVT share %.1f%% is over %s%%" $slvt_share $max_slvt]
}
foreach finding $findings { puts "finding: $finding" }
exit [expr {[llength $findings] > 0}]
