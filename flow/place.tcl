source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/scan.tcl
load_design floorplan
set reports $::env(REPORTS_DIR)/place
file mkdir $reports
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# first placement, for the scan order
global_placement -density $::env(PLACE_DENSITY) -skip_io
scan_stitch $::env(SCAN_CHAINS)

# placement for timing, with the chains in
global_placement -timing_driven -incremental -density $::env(PLACE_DENSITY)
estimate_parasitics -placement

# port buffers and electrical repair
buffer_ports -buffer_cell BUFx4_ASAP7_75t_L
repair_design
detailed_placement
optimize_mirroring
check_placement

write_db $results/place/$::env(DESIGN_NAME).odb
write_def $results/place/$::env(DESIGN_NAME).def

# placed timing at SS with ideal clocks
estimate_parasitics -placement
report_design_area > $reports/area.rpt
foreach clock {clk_core clk_ctrl} {
  report_checks -path_group $clock -corner ss -group_path_count 10 -format summary > $reports/$clock.summary.rpt
  report_checks -path_group $clock -corner ss -group_path_count 10 -fields {slew capacitance fanout} > $reports/$clock.rpt
}
report_worst_slack -max > $reports/worst_slack.rpt
report_tns > $reports/tns.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_vt_mix $reports/vt.rpt

# routability at global route, on this session's copy only
global_route -allow_congestion -congestion_report_file $reports/congestion.rpt -verbose
