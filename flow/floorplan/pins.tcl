# pin placement by interface: streams by byte lane, control ports by unit

source [file join [file dirname [info script]] plan.tcl]

namespace eval tso {
  # two tracks between neighbouring pins
  variable pin_step
  variable track_offset
  variable track_pitch
  array set pin_step {M4 0.096 M5 0.096}
  array set track_offset {M4 0.012 M5 0.012}
  array set track_pitch {M4 0.048 M5 0.048}
}

proc tso::die {} {
  set box [[ord::get_db_block] getDieArea]
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

proc tso::on_track {layer coordinate} {
  variable track_offset
  variable track_pitch
  expr {$track_offset($layer) + round(($coordinate - $track_offset($layer)) / $track_pitch($layer)) * $track_pitch($layer)}
}

# a row of pins centred on a coordinate along an edge
proc tso::place_row {edge names centre} {
  variable pin_step
  lassign [die] x0 y0 x1 y1
  set layer [expr {$edge in {north south} ? "M5" : "M4"}]
  set start [expr {$centre - ([llength $names] - 1) * $pin_step($layer) / 2.0}]
  foreach name $names {
    set along [on_track $layer $start]
    switch $edge {
      north { set location [list $along $y1] }
      south { set location [list $along $y0] }
      west  { set location [list $x0 $along] }
      east  { set location [list $x1 $along] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set start [expr {$start + $pin_step($layer)}]
  }
}

proc tso::bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

proc tso::byte_lane {bus keep lane} {
  set bits {}
  for {set bit [expr {8 * $lane}]} {$bit < 8 * $lane + 8} {incr bit} {
    lappend bits "$bus\[$bit\]"
  }
  lappend bits "$keep\[$lane\]"
}

lassign [tso::die] die_x0 die_y0 die_x1 die_y1
lassign [tso::core] core_x0 core_y0 core_x1 core_y1
lassign [tso::datapath_span] datapath_x0 datapath_x1

# stream bytes: byte k of dma above lane k, byte k of cry below it
for {set lane 0} {$lane < 64} {incr lane} {
  lassign [tso::lane_span $lane $lane] lane_x0 lane_x1
  set centre [expr {($lane_x0 + $lane_x1) / 2.0}]
  tso::place_row north [tso::byte_lane dma_tdata dma_tkeep $lane] $centre
  tso::place_row south [tso::byte_lane cry_tdata cry_tkeep $lane] $centre
}

# descriptor and dma handshake over the control region
set control_centre [expr {$core_x0 + [tso::control_width] / 2.0}]
tso::place_row north [concat [tso::bus dma_tuser 82] dma_tvalid dma_tlast dma_tready] $control_centre

# clock at the middle of the north edge, core reset beside it
set middle [expr {($die_x0 + $die_x1) / 2.0}]
tso::place_row north {clk} $middle
tso::place_row north {rst_n} [expr {$middle + 2.0}]

# segment metadata and crypto handshake just west of lane 0
set cry_ports [concat cry_tvalid cry_tready cry_tlast [tso::bus cry_tuser 128]]
tso::place_row south $cry_ports [expr {$datapath_x0 - ([llength $cry_ports] + 1) * $tso::pin_step(M5) / 2.0}]

# fabric port and completions on the west edge, above the context banks
lassign [tso::master_size context] context_width context_height
set band_y0 [expr {$core_y0 + $context_height + $tso::row_halo_y}]
set band_middle [expr {($band_y0 + $core_y1) / 2.0}]
set ahb_ports [concat hclk ahb_hresetn ahb_hsel [tso::bus ahb_haddr 16] [tso::bus ahb_htrans 2] \
  ahb_hwrite [tso::bus ahb_hsize 3] [tso::bus ahb_hwdata 32] ahb_hready \
  ahb_hreadyout ahb_hresp [tso::bus ahb_hrdata 32]]
set cpl_ports [concat cpl_valid cpl_ready [tso::bus cpl_data 61]]
tso::place_row west [concat $cpl_ports $ahb_ports] $band_middle

# scan ports on the east edge
tso::place_row east [concat scan_en [tso::bus scan_in 16] [tso::bus scan_out 16]] \
  [expr {($die_y0 + $die_y1) / 2.0}]
