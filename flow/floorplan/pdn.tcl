# supply grid: the M1 and M2 rails are joined to M9 straps by via stacks; each memory joins the M9
# straps from its M4 supply pins through M5 straps and M8 straps of its own

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps; one cut a level, on track, where a rail crosses an M9 strap of its net, so that
# each stack takes one track of each layer from M3 to M7. M8 straps over the rows would cut the
# stacks of the rails beside them, so M8 stays over the memories. The M9 gap between straps of one
# net (7.44 um) is below the narrowest memory (8.36 um), so every memory meets both nets
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width 1.2 -pitch 8.64 -offset 2.16
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_rows 1 -max_columns 1 -ongrid {M3 M4 M5 M6 M7} \
  -min_width_layers {M3 M4 M5 M6 M7 M8}

# memories: M5 straps over the M4 supply pins, stacked to M8 only where an M8 strap crosses, so
# that the M6 tracks over the macros stay free but under the M8 straps
define_pdn_grid -name memories -macro -default -voltage_domains CORE -grid_over_pg_pins
add_pdn_stripe -grid memories -layer M5 -width 0.12 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid memories -layer M8 -width 0.32 -pitch 10.8 -offset 2.7
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M8} -cut_pitch 0.114
add_pdn_connect -grid memories -layers {M8 M9} -cut_pitch 0.114
