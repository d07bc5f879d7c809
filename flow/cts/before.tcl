# memories off the clock net while the tree is built, so that the builder balances the registers and
# clock gates alone; after.tcl hangs them on the register tree
set ::memory_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [$inst getITerms] {
    if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} continue
    if {[[$pin getMTerm] getSigType] ne "CLOCK" && [[$pin getMTerm] getName] ni {clk rclk wclk}} continue
    lappend ::memory_clock_pins [list $pin [[$pin getNet] getName]]
    $pin disconnect
  }
}
puts "clock tree: [llength $::memory_clock_pins] memory clock pins taken off for the build"

# clock wires are estimated on M5 rather than the platform's figure
set_wire_rc -clock -layer M5
