# implementation constraints: the raised clock and the revision's port budgets; times in ps, loads in fF

# core clock
create_clock -name clk -period 940 [get_ports clk]
set_clock_uncertainty -setup 28.2 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# fabric clock
create_clock -name hclk -period 2000 [get_ports hclk]
set_clock_uncertainty -setup 60 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the memories have a typical view only, so they take twice the derate of the cells
set memories [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_64x256 */fakeregfile_128x64}]
set_timing_derate -cell_delay -early 0.90 $memories
set_timing_derate -cell_delay -late 1.10 $memories

# hold at the memories' inputs is repaired with 10 ps more in hand than elsewhere: sign-off read a
# read address of run 22 at -5.2 ps at the fast corner where this repair had left it 10 ps
set memory_clock_pins [get_pins {*u_macro/clk *u_macro/rclk *u_macro/wclk}]
set_clock_uncertainty -hold 18 $memory_clock_pins

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set fabric_edge [at_mean_arrival hclk]

# Before the tree is built the clocks are ideal, so the derates cost a port path nothing. After it
# they take 5% of the latency at the reference register, late, and 5% at the register at the port,
# early: about 35 ps of a core clock path between a port and a register at the tree's 330 to 360 ps.
# Until the tree is built, the core clock's port budgets of synthesis and placement hold that share,
# so that the port paths are built for the time they have once it is; after the tree the budgets are
# the specification's. The DMA inputs hold 100 ps: the record count of the beat on the port gathers
# all 64 lanes of the north edge into the admission's ready register, and with 35 ps placement left
# that path 47 ps short at 0.94 ns after the tree (run 37D), against 0.9 ps with 100 (run 37F).
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set tree_share 0
  set dma_share 0
} else {
  set tree_share 35
  set dma_share 100
}

# dma send stream
set dma_inputs [get_ports {dma_tvalid dma_tdata[*] dma_tkeep[*] dma_tlast dma_tuser[*]}]
set_input_delay -max [expr {329 + $dma_share}] {*}$core_edge $dma_inputs
# the dma inputs reach the input register through no logic, and their hold is repaired with 10 ps
# more in hand: a layout of run 40 left dma_tdata[337] at +1.8 ps at the fast corner on the router's
# wires, where sign-off had read run 36's fast-corner hold 4 ps below the router's figure
set_input_delay -min -10 {*}$core_edge $dma_inputs
set_output_delay -max [expr {329 + $tree_share}] {*}$core_edge [get_ports dma_tready]
set_output_delay -min 0 {*}$core_edge [get_ports dma_tready]

# crypto segment stream
set cry_outputs [get_ports {cry_tvalid cry_tdata[*] cry_tkeep[*] cry_tlast cry_tuser[*]}]
set_input_delay -max [expr {376 + $tree_share}] {*}$core_edge [get_ports cry_tready]
set_input_delay -min 0 {*}$core_edge [get_ports cry_tready]
set_output_delay -max [expr {376 + $tree_share}] {*}$core_edge $cry_outputs
set_output_delay -min 0 {*}$core_edge $cry_outputs

# completions
set cpl_outputs [get_ports {cpl_valid cpl_data[*]}]
set_input_delay -max [expr {470 + $tree_share}] {*}$core_edge [get_ports cpl_ready]
set_input_delay -min 0 {*}$core_edge [get_ports cpl_ready]
set_output_delay -max [expr {470 + $tree_share}] {*}$core_edge $cpl_outputs
set_output_delay -min 0 {*}$core_edge $cpl_outputs

# ahb-lite subordinate
set ahb_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay -max 1000 {*}$fabric_edge $ahb_inputs
set_input_delay -min 0 {*}$fabric_edge $ahb_inputs
set_output_delay -max 1000 {*}$fabric_edge $ahb_outputs
set_output_delay -min 0 {*}$fabric_edge $ahb_outputs

# scan ports: chains 0 to 14 on clk, chain 15 on hclk; scan_en is timed as data so that the
# shift paths get their hold repair
set core_scan_inputs [get_ports scan_en]
set core_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_inputs [get_ports scan_in[$chain]]
  lappend core_scan_outputs [get_ports scan_out[$chain]]
}
set_input_delay -max 282 {*}$core_edge $core_scan_inputs
set_input_delay -min 0 {*}$core_edge $core_scan_inputs
set_output_delay -max 282 {*}$core_edge $core_scan_outputs
set_output_delay -min 0 {*}$core_edge $core_scan_outputs
set_input_delay -max 600 {*}$fabric_edge [get_ports scan_in[15]]
set_input_delay -min 0 {*}$fabric_edge [get_ports scan_in[15]]
set_output_delay -max 600 {*}$fabric_edge [get_ports scan_out[15]]
set_output_delay -min 0 {*}$fabric_edge [get_ports scan_out[15]]

# scan_en switches only between shift and capture, on the 10 ns shift clock, so its paths into the
# scan muxes and, through the held core reset, into the core registers get ten core periods, with
# hold at the launch edge
set_multicycle_path -setup 10 -from [get_ports scan_en] -to [get_clocks clk]
set_multicycle_path -hold 9 -from [get_ports scan_en] -to [get_clocks clk]

# scan_en reaches the fabric domain in the same way, through the scan muxes of chain 15 and the
# held fabric reset. The crossing bounds below would outrank a multicycle path, so these paths get
# the same ten core periods, and hold at the launch edge, as path delays from the port
set_max_delay 9400 -from [get_ports scan_en] -to [get_clocks hclk]
set_min_delay 0 -from [get_ports scan_en] -to [get_clocks hclk]

# rst_n only clears the reset synchronizer, whose release is retimed to clk, so its assertion
# is bounded to one core period and has no hold check
set_max_delay 940 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# the csr bridge is the only crossing: request and acknowledge pass two-flop synchronizers,
# the held fields are sampled only after the synchronized request, and the core reset state has
# its own synchronizer, so every path is bounded to one core period and has no hold check against
# the other clock
set_max_delay 940 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay 940 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]

# toward hclk a zero minimum delay without latencies stands in for the hold false path, which would
# also take scan_en. Naming the core registers instead would keep synthesis from gating their clocks
set_min_delay 0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
