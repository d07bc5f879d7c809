# argv: output folder, SEND_SLOTS, implementation SDC, RTL files
lassign $argv out_dir send_slots sdc_file
set rtl_files [lrange $argv 3 end]

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set memories {fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeregfile_128x64}

set_thread_count 1

# libraries as in synth.tcl
foreach group {AO INVBUF OA SIMPLE} {
  read_liberty [glob $lib_dir/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib.gz]
}
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
foreach memory $memories {
  read_liberty $lib_dir/$memory.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach memory $memories {
  read_lef $platform/lef/$memory.lef
}
flow_source $platform/setRC.tcl

set_dont_use {*_ASAP7_75t_R *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* DHL* DLL* SDF* ICG*}
unset_dont_use {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# every module kept, with logic optimized across the borders before it is grouped into modules
set_keep_hierarchy -all -across

read_rtl -top tso -parameter SEND_SLOTS=$send_slots $rtl_files

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -min_bits 16

read_sdc -read_dir /opt/signoff $sdc_file

synthesize

report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells_by_module.txt
report_cell_usage -flat > $out_dir/cells.txt
write_register_record -declared $out_dir/registers.txt
write_netlist $out_dir/tso.v
