# after global placement: the scan chains by location, then the mouths of the pin channels open
# again, since legal placement refuses the taps and end caps that lie under their blockages
source [file join [file dirname [info script]] scan stitch.tcl]
global_connect

foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}
