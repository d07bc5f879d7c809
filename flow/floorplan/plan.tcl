# floorplan geometry, derived from the core box and the memory masters; lengths in um

namespace eval tso {
  # rows stop this far from a macro
  variable row_halo_x 0.27
  variable row_halo_y 0.54

  # pin channel between facing memories, so that the rows left in it are at least 14 um wide
  variable channel 15.12

  # the header store banks have 520 pins a side, so their shared channels are wider
  variable header_channel 21.6

  # the resync banks start this far into the datapath. Starting at its west edge, they left the
  # control band's wires an 11 um window between their lower edge and the context banks, and 889
  # tracks overflowed around it (run 27)
  variable corridor 12.0

  # gap between the control region and the first datapath macro
  variable region_gap 2.16

  # site width, and the M4 pitch that keeps the macros' pins on track
  variable step_x 0.054
  variable step_y 0.048

  # a west pin edge stands at one phase of the common period of the site (0.054), M3 (0.036) and
  # M5 (0.048) grids, so that the router's pin access sees the same tracks at every such memory.
  # Of the output buffer banks of run 13, those at phases 0.054 and 0.324 kept faults at their pins
  # and those at 0.108, 0.162, 0.270 and 0.378 none; the header bank at 0.108 had none either
  variable pin_period 0.432
  variable pin_phase 0.108

  # memories placed back to back keep this much apart: the 0.02 um left by snapping to the site
  # grid broke M4 spacing between their obstructions (run 14)
  variable back_to_back 0.216

  # header store: bank j holds template bytes 32j to 32j+31, which are lanes 0 to 31 or 32 to 63
  # of the first or the second beat
  variable header_lanes {{0 31} {32 63} {0 31} {32 63}}

  # memories by role
  variable masters
  array set masters {
    context fakeram_256x128
    resync  fakeram_256x64
    header  fakeram7_64x256
    output  fakeregfile_128x64
  }
}

proc tso::um {dbu} {
  expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}

# down or up to a grid, with a little slack for rounding
proc tso::snap {um step} {
  expr {floor($um / $step + 1e-6) * $step}
}

proc tso::snap_up {um step} {
  expr {ceil($um / $step - 1e-6) * $step}
}

proc tso::core {} {
  set box [[ord::get_db_block] getCoreArea]
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

proc tso::master_size {role} {
  variable masters
  set master [[ord::get_db] findMaster $masters($role)]
  list [um [$master getWidth]] [um [$master getHeight]]
}

# the bank number is the last index in the instance's path, as in u_front.u_ctx.g_bank[3].u_mem.u_macro,
# where the brackets may be escaped
proc tso::bank_index {inst} {
  set indices [regexp -all -inline {\[(\d+)\\?\]} [$inst getName]]
  if {![llength $indices]} {
    error "no bank index in [$inst getName]"
  }
  lindex $indices end
}

proc tso::memories {role} {
  variable masters
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $masters($role)} {
      lappend found [list [bank_index $inst] $inst]
    }
  }
  lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }
}

# the context row: four facing pairs from the west end of the south edge
# the context row with its channels, the gaps between back-to-back banks and, for each bank that
# faces west, the most that snapping its pin edge to the track phase can move it
proc tso::control_width {} {
  variable channel
  variable step_x
  variable back_to_back
  variable pin_period
  lassign [master_size context] width
  expr {8 * [snap_up $width $step_x] + 4 * $channel + 3 * $back_to_back + 4 * $pin_period}
}

proc tso::datapath_span {} {
  variable region_gap
  lassign [core] x0 y0 x1 y1
  list [expr {$x0 + [control_width] + $region_gap}] $x1
}

proc tso::lane_width {} {
  lassign [datapath_span] x0 x1
  expr {($x1 - $x0) / 64.0}
}

# lower and upper x of byte lanes first to last
proc tso::lane_span {first last} {
  lassign [datapath_span] x0
  set width [lane_width]
  list [expr {$x0 + $first * $width}] [expr {$x0 + ($last + 1) * $width}]
}
