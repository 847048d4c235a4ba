source [file join [file dirname [info script]] read_def.tcl]
read_placed_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc area {master} {
  expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}
}
proc find_master {name} {
  foreach lib [[ord::get_db] getLibs] {
    set master [$lib findMaster $name]
    if {$master ne "NULL"} {
      return $master
    }
  }
  return ""
}
set misses 0

# core outline
set core [$block getCoreArea]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set core_area [expr {$core_width * $core_height}]
set aspect [expr {$core_width / $core_height}]
set target_aspect $::env(CORE_ASPECT_RATIO)
puts [format "core %.2f x %.2f um, %.0f um2, aspect %.4f" $core_width $core_height $core_area $aspect]
puts [format "FIGURE core_aspect %.4f" $aspect]
if {abs($aspect / $target_aspect - 1) > 0.01} {
  puts [format "MISS: aspect %.4f is more than 1%% from %s" $aspect $target_aspect]
  incr misses
}

# placed design
set counts {cells 0 taps 0 macros 0}
set areas {cells 0.0 taps 0.0 macros 0.0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind macros
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set kind taps
  } elseif {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} {
    continue
  } else {
    set kind cells
  }
  dict incr counts $kind
  dict set areas $kind [expr {[dict get $areas $kind] + [area $master]}]
}
foreach kind {cells taps macros} {
  puts [format "placed %-6s %7d %9.1f um2" $kind [dict get $counts $kind] [dict get $areas $kind]]
}
set placed [expr {100 * ([dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]) / $core_area}]
puts [format "placed utilization %.1f%%" $placed]
puts [format "FIGURE placed_utilization_pct %.2f" $placed]

# Starting utilization is taken from the synthesized netlist with every plain
# flop at the area of its scan twin, since the outline is sized for the
# design with scan.
set netlist [open $::env(CHECK_NETLIST)]
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
set instances 0
set unknown {}
while {[gets $netlist line] >= 0} {
  if {![regexp {^\s+([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_]\S*)\s*\(} $line -> name]} continue
  if {$name in {module input output inout wire assign}} continue
  set master [find_master $name]
  if {$master eq ""} {
    lappend unknown $name
    continue
  }
  incr instances
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area $master]}]
    continue
  }
  set cell_area [expr {$cell_area + [area $master]}]
  set twin $master
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive vt]} {
    set twin [find_master SDFHx${drive}_ASAP7_75t_$vt]
  }
  set scan_area [expr {$scan_area + [area $twin]}]
}
close $netlist
if {[llength $unknown] || $instances == 0} {
  puts "MISS: netlist with $instances known instances and [llength $unknown] unknown cells ([lrange [lsort -unique $unknown] 0 4])"
  exit 1
}
set start [expr {100 * ($scan_area + $macro_area) / $core_area}]
set plain [expr {100 * ($cell_area + $macro_area) / $core_area}]
set target $::env(CORE_UTILIZATION)
puts [format "synthesized: %d instances, cells %.1f um2 (%.1f um2 with scan), macros %.1f um2" \
  $instances $cell_area $scan_area $macro_area]
puts [format "starting utilization %.2f%% with scan, %.2f%% as synthesized, target %s%%" $start $plain $target]
puts [format "FIGURE start_utilization_pct %.2f" $start]

# The outline was sized at the target utilization on the netlist of the RTL
# freeze and is fixed since, so a later netlist is held to the frozen core and
# its starting utilization is reported, not judged.
lassign $::env(CORE_AREA) frozen_x0 frozen_y0 frozen_x1 frozen_y1
set placed_core [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
  [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
foreach placed $placed_core frozen [list $frozen_x0 $frozen_y0 $frozen_x1 $frozen_y1] {
  if {abs($placed - $frozen) > 0.005} {
    puts "MISS: core $placed_core is not the frozen core $::env(CORE_AREA)"
    incr misses
    break
  }
}
if {abs($start - $target) > 1.0} {
  puts [format "note: starting utilization %.2f%% is %+.2f points from the %s%% at which the outline was frozen" \
    $start [expr {$start - $target}] $target]
}

puts "utilization check: $misses missed"
exit [expr {$misses > 0}]
