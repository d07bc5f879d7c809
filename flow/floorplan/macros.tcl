# memory placement: every macro has its pins on its west edge (N), or on its east edge once mirrored (FN)

source [file join [file dirname [info script]] plan.tcl]

# places on the grid and gives the first free x east of the macro
proc tso::place {inst x y orientation} {
  variable step_x
  variable step_y
  variable pin_period
  variable pin_phase
  variable back_to_back
  set x [snap $x $step_x]
  if {$orientation eq "R0"} {
    set x [expr {[snap_up [expr {$x - $pin_phase}] $pin_period] + $pin_phase}]
  }
  set y [snap $y $step_y]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  snap_up [expr {$x + [um [[$inst getMaster] getWidth]] + $back_to_back}] $step_x
}

# left to right from the wanted places, then back from the east end where the row runs over;
# gaps as given, widths on the site grid
proc tso::spread {wanted gaps width lowest highest} {
  variable step_x
  set width [snap_up $width $step_x]
  set placed {}
  set x $lowest
  foreach want $wanted gap $gaps {
    set x [snap_up [expr {max($want, $x + $gap)}] $step_x]
    lappend placed $x
    set x [expr {$x + $width}]
  }
  set limit [snap [expr {$highest - $width}] $step_x]
  for {set bank [expr {[llength $placed] - 1}]} {$bank >= 0} {incr bank -1} {
    set x [expr {min([lindex $placed $bank], $limit)}]
    lset placed $bank $x
    set limit [snap [expr {$x - $width - [lindex $gaps $bank]}] $step_x]
  }
  if {[lindex $placed 0] < $lowest - 1e-6} {
    error "the row of [llength $wanted] macros does not fit between $lowest and $highest"
  }
  return $placed
}

lassign [tso::core] core_x0 core_y0 core_x1 core_y1
lassign [tso::datapath_span] datapath_x0 datapath_x1

# context banks: four facing pairs in one row on the south edge, from the west end
lassign [tso::master_size context] width height
set x $core_x0
foreach {west east} [tso::memories context] {
  set x [tso::place $west $x $core_y0 MY]
  set x [tso::place $east [expr {$x + $tso::channel}] $core_y0 R0]
}

# resync banks: two facing pairs on the north edge, east of the control region past the corridor
lassign [tso::master_size resync] width height
set x [expr {$datapath_x0 + $tso::corridor}]
set y [expr {$core_y1 - $height}]
foreach {west east} [tso::memories resync] {
  set x [tso::place $west $x $y MY]
  set x [tso::place $east [expr {$x + $tso::channel}] $y R0]
}
set resync_x1 $x

# header store banks: on the north edge in pairs facing each other across a pin channel, banks 0,
# 1 and 3 as near above their lanes as the resync banks allow
lassign [tso::master_size header] width height
set y [expr {$core_y1 - $height}]
set banks {}
foreach inst [tso::memories header] {
  lassign [tso::lane_span {*}[lindex $tso::header_lanes [tso::bank_index $inst]]] lanes_x0 lanes_x1
  lappend banks [list [expr {($lanes_x0 + $lanes_x1 - $width) / 2.0}] $inst]
}
set banks [lsort -real -index 0 $banks]
set wanted [lmap bank $banks { lindex $bank 0 }]

# bank 2 stands back to back with bank 1, so that the western pair's channel spans the middle of the
# datapath, where the rotators' and the ingress parser's cross-lane wires are densest and M6 alone
# runs over a macro. Over bank 2 at x 369 to 402, 1,483 of 4,565 tracks overflowed (run 27). The
# pin period is left for the snap of its pin edge to the track phase
lset wanted 1 [expr {[lindex $wanted 2] - $width - $tso::back_to_back - $tso::pin_period}]
set gaps [list 0 0 $tso::back_to_back $tso::header_channel]
foreach bank $banks x [tso::spread $wanted $gaps $width $resync_x1 $core_x1] orientation {MY R0 MY R0} {
  tso::place [lindex $bank 1] $x $y $orientation
}

# output buffer banks: on the south edge, bank j under lanes 8j to 8j+7, pins facing west into its slice
lassign [tso::master_size output] width height
set middle [lindex [tso::lane_span 32 32] 0]
foreach inst [tso::memories output] {
  set bank [tso::bank_index $inst]
  lassign [tso::lane_span [expr {8 * $bank}] [expr {8 * $bank + 7}]] slice_x0 slice_x1

  # the two banks beside the middle of the datapath stand at the outer ends of their slices, pins
  # facing the middle. Centred, bank 3 stood where the segment rotator's cross-lane wires pass the
  # middle, and M6 alone carried them over it: 944 tracks of overflow at x 340 to 365 (run 27)
  if {abs($slice_x1 - $middle) < 1e-3} {
    tso::place $inst $slice_x0 $core_y0 MY
  } elseif {abs($slice_x0 - $middle) < 1e-3} {
    tso::place $inst [expr {$slice_x1 - $width}] $core_y0 R0
  } else {
    tso::place $inst [expr {($slice_x0 + $slice_x1 - $width) / 2.0}] $core_y0 R0
  }
}

# the mouths of the pin channels: within 4 um of a macro's pin edge global placement fills at most
# half the rows, which leaves room for the pin wires that overflowed there (M6 at the header banks);
# the blockages go again before legal placement
set mouth 4.0
foreach role {context resync header output} {
  foreach inst [tso::memories $role] {
    set box [$inst getBBox]
    set x0 [tso::um [$box xMin]]
    set x1 [tso::um [$box xMax]]
    if {[$inst getOrient] eq "R0"} {
      set region [list [expr {max($x0 - $mouth, $core_x0)}] [tso::um [$box yMin]] $x0 [tso::um [$box yMax]]]
    } else {
      set region [list $x1 [tso::um [$box yMin]] [expr {min($x1 + $mouth, $core_x1)}] [tso::um [$box yMax]]]
    }
    create_blockage -region $region -max_density 50
  }
}

# no two memories overlap, and each lies inside the core
set placed [concat {*}[lmap role {context resync header output} { tso::memories $role }]]
foreach inst $placed {
  set box [$inst getBBox]
  if {[tso::um [$box xMin]] < $core_x0 - 1e-6 || [tso::um [$box xMax]] > $core_x1 + 1e-6} {
    error "memory [$inst getName] lies outside the core"
  }
  foreach other $placed {
    if {$other eq $inst} { continue }
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax]
        && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      error "memories [$inst getName] and [$other getName] overlap"
    }
  }
}
