source $::env(FLOW_DIR)/setup.tcl
set ::clock_tree_built 1
load_design [expr {[info exists ::env(FINAL_START)] ? $::env(FINAL_START) : "eco"}]
set_propagated_clock [all_clocks]
set reports $::env(REPORTS_DIR)/final
file mkdir $reports
set final $results/final/$::env(DESIGN_NAME)

# the design after the eco, written before extraction
write_db $final.odb
write_def $final.def
write_verilog $final.v

# parasitics and the constraints as read
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing
write_spef $final.spef
write_sdc $final.sdc

# checks
check_placement
report_worst_slack -max > $reports/worst_slack.rpt
report_worst_slack -min >> $reports/worst_slack.rpt
report_tns > $reports/tns.rpt
report_design_area > $reports/area.rpt
