source $::env(FLOW_DIR)/setup.tcl
set ::clock_tree_built 1
load_design cts
set_propagated_clock [all_clocks]
set reports $::env(REPORTS_DIR)/route
file mkdir $reports
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CTS_TRUNK_LAYERS)

# global route and repair on its wires
global_route -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
repair_design
detailed_placement
check_placement
global_route -congestion_report_file $reports/congestion.rpt

# detailed route and fill
detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER)
filler_placement $::env(FILL_CELLS)
global_connect

write_db $results/route/$::env(DESIGN_NAME).odb
write_def $results/route/$::env(DESIGN_NAME).def

# timing on extracted wires
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing
foreach clock {clk_core clk_ctrl} {
  report_checks -path_group $clock -corner ss -group_path_count 10 -format summary > $reports/$clock.summary.rpt
  report_checks -path_group $clock -corner ff -path_delay min -group_path_count 10 -format summary > $reports/$clock.hold.rpt
}
report_worst_slack -max > $reports/worst_slack.rpt
report_worst_slack -min >> $reports/worst_slack.rpt
report_tns > $reports/tns.rpt
foreach corner {ss ff} {
  report_clock_latency -corner $corner -digits 1 > $reports/latency.$corner.rpt
  report_clock_skew -corner $corner -digits 1 > $reports/skew.$corner.rpt
}
report_design_area > $reports/area.rpt
report_vt_mix $reports/vt.rpt
