source $::env(FLOW_DIR)/setup.tcl
set ::clock_tree_built 1
load_design [expr {[info exists ::env(ECO_START)] ? $::env(ECO_START) : "route"}]
set_propagated_clock [all_clocks]
set reports $::env(REPORTS_DIR)/eco
file mkdir $reports
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CTS_TRUNK_LAYERS)
set_extraction_rules_file $platform/rcx_patterns.rules

proc worst_slack {delay} {
  set worst 1e9
  foreach end [find_timing_paths -path_delay $delay -group_path_count 1] {
    set worst [expr {min($worst, [get_property $end slack])}]
  }
  return $worst
}

# Sign-off reads hold at the memory inputs up to 6 ps worse than this
# extraction does, mostly because it clocks the memories later, so those inputs
# are held to a wider margin than the registers.
proc hold_misses {} {
  global memories
  set margin $::env(ECO_HOLD_MARGIN)
  set memory_margin $::env(ECO_MEMORY_HOLD_MARGIN)
  set misses {}
  foreach end [find_timing_paths -path_delay min -slack_max [expr {max($margin, $memory_margin)}] \
                 -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $end endpoint]
    set limit $margin
    if {![$pin is_top_level_port] && [get_property [get_cells -of_objects $pin] ref_name] in $memories} {
      set limit $memory_margin
    }
    if {[get_property $end slack] < $limit} {
      lappend misses $pin [get_property $end slack]
    }
  }
  return $misses
}

# Slew over the library's limit on the extracted wires, on a level that sets a
# margin for its repair; on the compact, detailed routing left three pins up to
# 25 ps over the 320 ps limit at SS.
proc slew_misses {} {
  expr {[info exists ::env(ECO_SLEW_MARGIN)] ? [sta::max_slew_violation_count] : 0}
}

# timing of the routed design
extract_parasitics -for_timing
set setup_before [worst_slack max]
set hold_before [worst_slack min]
set misses [hold_misses]
set misses_before [expr {[llength $misses] / 2}]
report_checks -path_delay min -group_path_count 10 -format summary > $reports/hold.before.rpt

remove_fillers
set cells_before [llength [$block getInsts]]
set resized 0
set rerouted {}
set delayed {}
set round 0
set slew_before [slew_misses]
while {$round < $::env(ECO_ROUNDS) && ([llength $misses] || [worst_slack max] < 0 || [slew_misses])} {
  incr round

  # Only new and resized cells may move.
  set cells {}
  set locked {}
  set nets {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [cell_state $inst]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked [$inst getName]
    }
  }
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set nets [$net getName] [net_pins $net]
    }
  }

  # repairs
  global_route -start_incremental
  if {[slew_misses]} {
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
  }
  if {[worst_slack max] < 0} {
    repair_timing -setup
  }
  foreach {pin slack} $misses {
    if {[$pin is_top_level_port]} {
      error "hold at output [get_full_name $pin] is below margin, and no delay cell goes after a port"
    }
    set cell [insert_buffer -buffer_cell $::env(ECO_HOLD_CELL) -load_pins $pin \
      -buffer_name eco_hold_ -net_name eco_hold_]
    lappend delayed [get_full_name $cell] [get_full_name $pin] $slack
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "LOCKED" && [lindex [cell_state $inst] 0] ne [lindex [dict get $cells $name] 0]} {
      $inst setPlacementStatus PLACED
      incr resized
    }
  }
  detailed_placement
  foreach name $locked {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus PLACED
    }
  }

  # The nets to route again are those with new pins and those of new, resized
  # or moved cells, not every net of the design.
  set touched {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $nets $name] || [dict get $nets $name] ne [net_pins $net]} {
      dict set touched $name 1
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [dict get $cells $name] eq [cell_state $inst]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
      }
    }
  }
  foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    dict set rerouted $name 1
  }
  global_route -end_incremental
  puts "eco round $round: [dict size $touched] nets routed again"

  detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER)
  extract_parasitics -for_timing
  set misses [hold_misses]
}

# checks
set setup_after [worst_slack max]
set hold_after [worst_slack min]
set added [expr {[llength [$block getInsts]] - $cells_before}]
set violations [expr {$round && [file size $reports/drc.rpt] > 0}]
report_checks -path_delay min -group_path_count 10 -format summary > $reports/hold.after.rpt
report_checks -path_delay max -group_path_count 10 -format summary > $reports/setup.after.rpt
set out [open $reports/eco.rpt w]
puts $out [format "%-28s %10s %10s" "" before after]
puts $out [format "%-28s %10.2f %10.2f" "worst setup slack (ps)" $setup_before $setup_after]
puts $out [format "%-28s %10.2f %10.2f" "worst hold slack (ps)" $hold_before $hold_after]
puts $out [format "%-28s %10d %10d" "ends under hold margin" $misses_before [expr {[llength $misses] / 2}]]
if {[info exists ::env(ECO_SLEW_MARGIN)]} {
  puts $out [format "%-28s %10d %10d" "pins over the slew limit" $slew_before [slew_misses]]
}
puts $out ""
puts $out "rounds            $round"
puts $out "cells added       $added"
puts $out "cells resized     $resized"
puts $out "nets rerouted     [dict size $rerouted]"
puts $out "router violations [expr {$violations ? "see drc.rpt" : 0}]"
puts $out ""
foreach {cell pin slack} $delayed {
  puts $out [format "%s before %s, hold slack %.2f ps" $cell $pin $slack]
}
foreach {pin slack} $misses {
  puts $out [format "left under margin: %s, hold slack %.2f ps" [get_full_name $pin] $slack]
}
close $out
if {$violations} {
  error "the router left violations, see $reports/drc.rpt"
}
if {[llength $misses] || $setup_after < 0 || [slew_misses]} {
  error "timing is still short after $round rounds, see $reports/eco.rpt"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $results/eco/$::env(DESIGN_NAME).odb
