source $::env(FLOW_DIR)/setup.tcl
load_design place
set reports $::env(REPORTS_DIR)/cts
file mkdir $reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# The tree builder would put the memories on a tree of their own, clocked well
# ahead of their registers, so their clock pins leave the tree while it is
# built and join the register tree after it.
set memory_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[regexp {clk$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend memory_clock_pins [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}

# trunk from the clock pin at the southwest corner to the middle of the die
# The tree builder puts its root buffer at the clock pin, so the trunk starts
# one segment out and that root buffer drives the first segment. A trunk
# buffer at the pin as well would add a stage of about 20 ps.
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set core [$block getCoreArea]
set die [$block getDieArea]
lassign [center $clock_port] pin_x pin_y
set start_x [expr {max($pin_x, [$core xMin] + 2 * $dbu)}]
set start_y [expr {[$core yMin] + 2 * $dbu}]
set end_x [expr {([$die xMin] + [$die xMax]) / 2}]
set end_y [expr {([$die yMin] + [$die yMax]) / 2}]
set length [expr {(abs($end_x - $start_x) + abs($end_y - $start_y)) / double($dbu)}]
set segments [expr {int(ceil($length / $::env(CTS_TRUNK_SPACING)))}]
set trunk_master [find_master $::env(CTS_TRUNK_BUFFER)]
set sinks [$clock_net getITerms]
set feed $clock_net
set trunk_cells {}
for {set index 1} {$index <= $segments} {incr index} {
  set buffer [odb::dbInst_create $block $trunk_master clock_trunk_$index]
  set x [expr {round($start_x + ($end_x - $start_x) * $index / double($segments))}]
  set y [expr {round($start_y + ($end_y - $start_y) * $index / double($segments))}]
  $buffer setLocation [expr {$x - [$trunk_master getWidth] / 2}] $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $feed
  set feed [odb::dbNet_create $block clock_trunk_net_$index]
  $feed setSigType CLOCK
  [$buffer findITerm Y] connect $feed
  lappend trunk_cells $buffer
}
foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $feed
}
detailed_placement
set_dont_touch [lmap cell $trunk_cells { $cell getName }]
puts "cts: trunk of [llength $trunk_cells] $::env(CTS_TRUNK_BUFFER) over [format %.0f $length] um"

# The tree is built from the clock pin through the trunk, which stays as
# placed, so that the branches behind the clock gates are balanced with the rest.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CTS_TRUNK_LAYERS)
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_TRUNK_BUFFER) \
  -max_skew $::env(CTS_MAX_SKEW)

# Each memory gets a buffer of its own at its clock pins, fed from the net
# that feeds the leaf buffer nearest to it, so that it is clocked with its
# registers and carries no long leaf wire.
proc leaf_buffers {net} {
  set leaves {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} continue
    set output [[$iterm getInst] findITerm Y]
    set below [leaf_buffers [$output getNet]]
    if {[llength $below]} {
      lappend leaves {*}$below
    } else {
      lappend leaves [$iterm getInst]
    }
  }
  return $leaves
}
set memory_buffer [find_master $::env(CTS_MEMORY_BUFFER)]
set memory_groups {}
foreach pair $memory_clock_pins {
  lassign $pair iterm root
  dict lappend memory_groups [list [[$iterm getInst] getName] [$root getName]] $iterm
}
set index 0
dict for {key pins} $memory_groups {
  set root [$block findNet [lindex $key 1]]
  lassign [center [lindex $pins 0]] x y
  set best ""
  set best_distance inf
  foreach leaf [leaf_buffers $root] {
    lassign [center $leaf] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set buffer [odb::dbInst_create $block $memory_buffer clock_memory_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  set net [odb::dbNet_create $block clock_memory_net_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  incr index
}
detailed_placement

# constraints again, with port budgets from the built tree
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -corner ss -digits 1 > $reports/latency_before_repair.rpt

# a level's own changes to the built tree, ahead of timing repair
if {[info exists ::env(CTS_TREE_SCRIPT)]} {
  source $::env(CTS_TREE_SCRIPT)
}

# timing repair at both corners
repair_timing -setup
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
repair_design
detailed_placement
check_placement

write_db $results/cts/$::env(DESIGN_NAME).odb
write_def $results/cts/$::env(DESIGN_NAME).def

estimate_parasitics -placement
foreach corner {ss ff} {
  report_clock_latency -corner $corner -digits 1 > $reports/latency.$corner.rpt
  report_clock_skew -corner $corner -digits 1 > $reports/skew.$corner.rpt
  report_clock_skew -hold -corner $corner -digits 1 >> $reports/skew.$corner.rpt
}
foreach clock {clk_core clk_ctrl} {
  report_checks -path_group $clock -corner ss -group_path_count 10 -format summary > $reports/$clock.summary.rpt
  report_checks -path_group $clock -corner ff -path_delay min -group_path_count 10 -format summary > $reports/$clock.hold.rpt
}
report_worst_slack -max > $reports/worst_slack.rpt
report_worst_slack -min >> $reports/worst_slack.rpt
report_tns > $reports/tns.rpt
report_design_area > $reports/area.rpt
report_vt_mix $reports/vt.rpt
