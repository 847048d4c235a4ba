lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set_thread_count 8

# libraries at SS, standard cells first since the first sets the time unit
foreach vt {LVT RVT SLVT} {
  read_liberty [list \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}
foreach memory {fakeregfile_128x64 fakeram7_256x32 fakeram_256x128} {
  read_liberty $lib_dir/$memory.lib
}
read_lef [list \
  $platform/lef/asap7_tech_1x_201209.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform/lef/fakeregfile_128x64.lef \
  $platform/lef/fakeram7_256x32.lef \
  $platform/lef/fakeram_256x128.lef]
flow_source $platform/setRC.tcl

# cells
# SLVT is kept for timing repair in layout, which holds its share under 35%.
# Scan flops come in by swap after the floorplan, so plain flops must have a
# scan twin: DFFHQx4 has none.
set_dont_use [list *x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_SL \
  SDF* DFFHQx4* DFFLQx4* DFFLQN* DHL* DLL* ICG*]
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# registers stay as written, so that sign-off pairs them with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# the block, or with SYNTH_TOP another top of the sources, such as an ECO's patch
if {[info exists ::env(SYNTH_TOP)] && $::env(SYNTH_TOP) ne "hsel"} {
  set top $::env(SYNTH_TOP)
  read_rtl -top $top $rtl_files
} else {
  set top hsel
  read_rtl -top hsel -parameter LANES=$::env(LANES) $rtl_files
}
read_sdc -read_dir /opt/signoff $sdc_file

synthesize -stages $out_dir/stages

write_netlist $out_dir/$top.v
report_cell_usage > $out_dir/cells.rpt
report_results > $out_dir/results.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
report_memories > $out_dir/memories.rpt
