# the pin-edge keep-outs of legal placement (flow/after_global_place.tcl) go before the fill: a row
# piece left without filler cells cuts the n-well between the cells and their taps, and sign-off's
# lvs found 723 n-wells that reach no tap (run 38). They are the only placement blockages left at
# this stage, since the soft ones of global placement went before legal placement
set block [ord::get_db_block]
set removed 0
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
  incr removed
}
puts "pin keep-outs removed before the fill: $removed"
