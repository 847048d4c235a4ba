source $::env(FLOW_DIR)/setup.tcl
set ::clock_tree_built 1
load_design final
set_propagated_clock [all_clocks]
set reports $::env(REPORTS_DIR)/eco
file mkdir $reports
set block [ord::get_db_block]

# parasitics of the routed design, one file a corner when sign-off gives them
foreach corner $corners {
  set spef_file [expr {[info exists ::env(ECO_SPEF_DIR)] ? "$::env(ECO_SPEF_DIR)/$corner.spef" : "$results/final/$::env(DESIGN_NAME).spef"}]
  read_spef -corner $corner $spef_file
}

# Only new and resized cells may move, and only the nets whose pins changed are
# routed again.
remove_fillers
set fixed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend fixed $inst
  }
}
set before {}
foreach net [$block getNets] {
  dict set before [$net getName] [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [[$iterm getInst] getMaster] }]]
}
global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
repair_design
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}
detailed_placement
set changed 0
foreach net [$block getNets] {
  set pins [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [[$iterm getInst] getMaster] }]]
  if {![dict exists $before [$net getName]] || [dict get $before [$net getName]] ne $pins} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr changed
  }
}
global_route -end_incremental
puts "eco: $changed nets routed again"

detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER)
filler_placement $::env(FILL_CELLS)
global_connect

write_db $results/eco/$::env(DESIGN_NAME).odb
write_def $results/eco/$::env(DESIGN_NAME).def
write_verilog $results/eco/$::env(DESIGN_NAME).v
