# taps and end caps; rows beside a macro are cut at the halo, and pieces under 14 um go, since
# they would get no tap
source [file join [file dirname [info script]] plan.tcl]

tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $tso::row_halo_x \
  -halo_width_y $tso::row_halo_y \
  -row_min_width 14
