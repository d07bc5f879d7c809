# scan shift mode: both clocks at the tester's 10 ns, unchanged by the clock raise; times in ps, loads in fF

# core clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 300 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# fabric clock
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 300 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# scan shift is on, which also holds both resets inactive
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the memories have a typical view only, so they take twice the derate of the cells
set memories [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_64x256 */fakeregfile_128x64}]
set_timing_derate -cell_delay -early 0.90 $memories
set_timing_derate -cell_delay -late 1.10 $memories

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set fabric_edge [at_mean_arrival hclk]

# core ports and scan chains 0 to 14
set core_inputs [get_ports {dma_tvalid dma_tdata[*] dma_tkeep[*] dma_tlast dma_tuser[*] cry_tready cpl_ready scan_en}]
set core_outputs [get_ports {dma_tready cry_tvalid cry_tdata[*] cry_tkeep[*] cry_tlast cry_tuser[*] cpl_valid cpl_data[*]}]
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_inputs [get_ports scan_in[$chain]]
  lappend core_outputs [get_ports scan_out[$chain]]
}
set_input_delay -max 3000 {*}$core_edge $core_inputs
set_input_delay -min 0 {*}$core_edge $core_inputs
set_output_delay -max 3000 {*}$core_edge $core_outputs
set_output_delay -min 0 {*}$core_edge $core_outputs

# ahb-lite ports and scan chain 15
set fabric_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready scan_in[15]}]
set fabric_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] scan_out[15]}]
set_input_delay -max 3000 {*}$fabric_edge $fabric_inputs
set_input_delay -min 0 {*}$fabric_edge $fabric_inputs
set_output_delay -max 3000 {*}$fabric_edge $fabric_outputs
set_output_delay -min 0 {*}$fabric_edge $fabric_outputs

# rst_n only clears the reset synchronizer, whose release is retimed to clk, so its assertion
# is bounded to one core period and has no hold check
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# the csr bridge is the only crossing: request and acknowledge pass two-flop synchronizers,
# the held fields are sampled only after the synchronized request, and the core reset state has
# its own synchronizer, so every path is bounded to one core period and has no hold check
set_max_delay 10000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
