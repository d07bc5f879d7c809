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
