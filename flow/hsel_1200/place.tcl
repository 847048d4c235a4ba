source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/scan.tcl
source $::env(GRADE_FLOW_DIR)/regions.tcl
source $::env(GRADE_FLOW_DIR)/paths.tcl
load_design floorplan
set reports $::env(REPORTS_DIR)/place
file mkdir $reports
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# first placement
global_placement -density $::env(PLACE_DENSITY) -skip_io

# placement for timing and routes
# Without room for routes, detailed routing left 1,385 violations where the
# list writer's multiplexer converges beside the middle row.
global_placement -timing_driven -routability_driven -incremental -density $::env(PLACE_DENSITY) \
  -keep_resize_below_overflow 0

# The chains are stitched on the timing placement, since stitched on the first
# one they had 76 hops over 100 um once the lanes were pulled into their regions.
scan_stitch $::env(SCAN_CHAINS) $::env(SCAN_COLUMNS)
estimate_parasitics -placement

# port buffers, electrical and setup repair
# The placer's own buffers would join no region and be kept out of all of
# them, so it only weights nets, and repair comes after it.
buffer_ports -buffer_cell BUFx4_ASAP7_75t_L
repair_design
if {$::env(SCAN_REJOIN)} {
  scan_rejoin
}

# Each port keeps its buffer, with nothing between them. The route stage's
# setup repair took out fit_ready's buffer and hold buffer, which left the
# port on logic, as sign-off's electrical check found.
foreach port [concat [all_inputs] [all_outputs]] {
  if {[get_full_name $port] ne "clk"} {
    set_dont_touch [get_nets -of_objects $port]
  }
}

# Rebuilt logic, and a buffer taken out, may leave a signal to a gate of
# another unit where it has the same value, such as the core reset inverted in
# one lane, and then wire it across the die (the hit writer's reset from lane
# 4, 142.6 ps late). Setup repair therefore keeps the cones as synthesized and
# takes out no buffer. The reset
# synchronizers keep their gates, which the crossing rules name; their flops
# stay free, since the tree builder moves their clock pins.
set_dont_touch [get_cells {u_core_reset.u_* u_ctrl_reset.u_*}]

# SLVT goes first to each lane's mean-timer compare, the worst path of every
# lane, and setup repair spends the rest where it finds slack short.
set slvt 0
for {set lane 0} {$lane < $::env(LANES)} {incr lane} {
  set prefix "lanes\\\[$lane\\\].u_lane"
  foreach path [find_timing_paths -path_delay max -corner ss -slack_max $::env(SLVT_COMPARE_SLACK) \
                  -from [registers_of "$prefix.max_drift*"] -to [registers_of "$prefix.near_partner*"] \
                  -group_path_count 200 -endpoint_path_count 4] {
    foreach point [get_property $path points] {
      set cell [get_cells -of_objects [get_property $point pin]]
      set inst [[ord::get_db_block] findInst [get_full_name $cell]]
      set master [$inst getMaster]
      if {[$master isSequential] || ![regsub {_ASAP7_75t_(L|R)$} [$master getName] {_ASAP7_75t_SL} twin]} continue
      $inst swapMaster [find_master $twin]
      incr slvt
    }
  }
}
puts "slvt: $slvt cells of the mean-timer compare"
report_vt_mix $reports/vt_compare.rpt
repair_timing -setup -skip_remap -skip_buffer_removal
join_groups
detailed_placement
optimize_mirroring
check_placement

# The regions have placed each lane. They are released before the database is
# written, so that the clock tree's and later repairs' buffers are legalized
# where they are put, not pushed out of every region.
report_regions $reports/regions.rpt
release_regions

# spare cells, firm in the free sites among each unit's cells
source $::env(FLOW_DIR)/spares.tcl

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
report_path_classes $reports/classes.rpt $::env(LANES)

# routability at global route, on this session's copy only
# The router writes its congestion report only when it finds some, so an
# old one goes first.
file delete -force $reports/congestion.rpt
global_route -allow_congestion -congestion_report_file $reports/congestion.rpt -verbose

# timing on the global routes
estimate_parasitics -global_routing
report_path_classes $reports/classes_global_route.rpt $::env(LANES)
report_worst_slack -max > $reports/worst_slack_global_route.rpt
report_checks -path_delay max -corner ss -group_path_count 5 -fields {slew capacitance fanout} \
  > $reports/setup_global_route.rpt

# Setup after the clock tree stage's repair, on this session's copy only
# Placement's repair keeps the cones as synthesized, and on the grade it
# stopped at the reset's path to fit_valid, which only taking out buffers
# could mend, and left the lanes' compares 100 ps short. The clock tree stage
# repairs without those limits, so this figure is the one that foretells the
# routed result, and floorplans are judged by it.
estimate_parasitics -placement
repair_timing -setup
report_worst_slack -max > $reports/worst_slack_repaired.rpt
report_path_classes $reports/classes_repaired.rpt $::env(LANES)
