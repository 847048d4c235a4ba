source [file join [file dirname [info script]] read_def.tcl]
read_placed_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set misses 0
proc um {value} { expr {$value / double($::dbu)} }
proc verdict {ok text} {
  puts "[expr {$ok ? {pass} : {MISS}}]: $text"
  if {!$ok} {
    incr ::misses
  }
}

# outline
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set aspect [expr {$core_width / $core_height}]
verdict [expr {abs($aspect - $::env(CORE_ASPECT_RATIO)) < 0.015}] \
  [format "core %.2f x %.2f um, aspect %.3f for %s" $core_width $core_height $aspect $::env(CORE_ASPECT_RATIO)]

# instances by kind
set macros {}
set cells {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ni {CORE_SPACER CORE_ANTENNACELL}} {
    lappend cells $inst
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
verdict [expr {$utilization >= $::env(CORE_UTILIZATION) - 1 && $utilization <= 75}] \
  [format "utilization %.1f%% (start %s%%, at most 75%% placed)" $utilization $::env(CORE_UTILIZATION)]

# starting utilization, from the floorplan of the same build
set start_def [file join [file dirname [file dirname $::env(CHECK_DEF)]] floorplan [file tail $::env(CHECK_DEF)]]
if {[info exists ::env(CHECK_FLOORPLAN_DEF)]} {
  set start_def $::env(CHECK_FLOORPLAN_DEF)
}
set def [open $start_def]
set in_components 0
set start_count 0
set start_area 0.0
while {[gets $def line] >= 0} {
  if {[regexp {^COMPONENTS } $line]} {
    set in_components 1
  } elseif {[regexp {^END COMPONENTS} $line]} {
    break
  } elseif {$in_components && [regexp {^\s*- \S+ (\S+)} $line -> master_name]} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      error "$start_def: unknown cell $master_name"
    }
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} continue
    incr start_count
    set start_area [expr {$start_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
close $def
if {$start_count == 0} {
  error "$start_def: no cells read"
}
puts [format "starting utilization %.2f%%: %d cells and macros, %.0f um2 in a core of %.0f um2" \
  [expr {100 * $start_area / ($core_width * $core_height)}] $start_count $start_area [expr {$core_width * $core_height}]]

# side of an instance that its signal pins are on
proc pin_side {inst} {
  set box [$inst getBBox]
  set sides {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    set center_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set center_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set distances [list \
      [list west [expr {$center_x - [$box xMin]}]] [list east [expr {[$box xMax] - $center_x}]] \
      [list south [expr {$center_y - [$box yMin]}]] [list north [expr {[$box yMax] - $center_y}]]]
    dict incr sides [lindex [lsort -integer -index 1 $distances] 0 0]
  }
  if {[dict size $sides] != 1} {
    return mixed
  }
  return [lindex [dict keys $sides] 0]
}
proc by_master {name} {
  set found {}
  foreach inst $::macros {
    if {[[$inst getMaster] getName] eq $name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }
}

# hit buffer wall
set hit_buffers [by_master fakeregfile_128x64]
set lefts [lmap inst $hit_buffers { [$inst getBBox] xMin }]
set channel_left [tcl::mathfunc::min {*}[lmap inst $hit_buffers { [$inst getBBox] xMax }]]
set channel_right [tcl::mathfunc::max {*}$lefts]
set channel_center [expr {($channel_left + $channel_right) / 2}]
set facing 1
foreach inst $hit_buffers {
  set box [$inst getBBox]
  set want [expr {[$box xMax] <= $channel_center ? "east" : "west"}]
  if {[pin_side $inst] ne $want} {
    set facing 0
    puts "  [$inst getName] [$inst getOrient] pins [pin_side $inst], expected $want"
  }
}
verdict [expr {[llength $hit_buffers] == 8 && $facing}] "hit buffers: [llength $hit_buffers], pins facing the channel"
set channel_width [um [expr {$channel_right - $channel_left}]]
verdict [expr {abs($channel_width - $::env(BUFFER_CHANNEL)) < 0.5}] [format "hit buffer channel %.2f um" $channel_width]

# A level with rules of its own places its strips and tables by them.
if {[info exists ::env(CHECK_FLOORPLAN_RULES)]} {
  source $::env(CHECK_FLOORPLAN_RULES)
} else {
  set west_strip [um [expr {[tcl::mathfunc::min {*}$lefts] - [$core xMin]}]]
  verdict [expr {$west_strip >= 14}] [format "west strip %.2f um (at least 14)" $west_strip]

  # lane tables at the die edge, facing their lane
  set tables [by_master fakeram7_256x32]
  set edge_ok 1
  foreach inst $tables {
    set box [$inst getBBox]
    set at_edge [expr {abs([$box yMin] - [$core yMin]) < $dbu || abs([$box yMax] - [$core yMax]) < $dbu}]
    if {!$at_edge || [pin_side $inst] ne "east"} {
      set edge_ok 0
      puts "  [$inst getName] [$inst getOrient] pins [pin_side $inst], at edge $at_edge"
    }
  }
  verdict $edge_ok "lane tables: [llength $tables], at the die edge with pins toward their lane"
}

# list banks back to back in the middle of the east side
lassign [by_master fakeram_256x128] bank0 bank1
set box0 [$bank0 getBBox]
set box1 [$bank1 getBBox]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set banks_ok [expr {[pin_side $bank0] eq "west" && [pin_side $bank1] eq "east" \
  && [$box0 xMax] == [$box1 xMin] && abs(([$box0 yMin] + [$box0 yMax]) / 2 - $middle) < $dbu}]
verdict $banks_ok "list banks: bank 0 pins [pin_side $bank0], bank 1 pins [pin_side $bank1], back to back"

# keep-outs: no cell inside a macro's halo
set halo [expr {round($::env(MACRO_HALO) * $dbu) - 1}]
set intruders 0
foreach inst $cells {
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo \
      && [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      incr intruders
      if {$intruders <= 5} {
        puts "  [$inst getName] inside the halo of [$macro getName]"
      }
    }
  }
}
verdict [expr {$intruders == 0}] "cells inside macro halos: $intruders"

# channel density
set channel_cells 0.0
foreach inst $cells {
  set x [[$inst getBBox] xMin]
  set y [[$inst getBBox] yMin]
  if {$x >= $channel_left && $x < $channel_right && $y >= [$core yMin] && $y < [$core yMax]} {
    set master [$inst getMaster]
    set channel_cells [expr {$channel_cells + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set channel_density [expr {100 * $channel_cells / ($channel_width * $core_height)}]
verdict [expr {$channel_density <= 70}] [format "hit buffer channel density %.1f%% (at most 70%%)" $channel_density]

# pins by edge and layer
set die [$block getDieArea]
set top_layer [[[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set wrong {}
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[$port getSigType] in {POWER GROUND}} continue
  set box [$port getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set edge [lindex [lsort -integer -index 1 [list \
    [list west [expr {$x - [$die xMin]}]] [list east [expr {[$die xMax] - $x}]] \
    [list south [expr {$y - [$die yMin]}]] [list north [expr {[$die yMax] - $y}]]]] 0 0]
  switch -glob -- $name {
    road_* - hit_* { set want west }
    fit_* { set want east }
    clk - ctrl_phase - rst_n { set want corner }
    default { set want south }
  }
  if {$want eq "corner"} {
    set ok [expr {[um [expr {$x - [$die xMin] + $y - [$die yMin]}]] < 10}]
  } else {
    set ok [expr {$edge eq $want}]
  }
  set level [[[lindex [[lindex [$port getBPins] 0] getBoxes] 0] getTechLayer] getRoutingLevel]
  if {!$ok || $level > $top_layer} {
    lappend wrong "$name ($edge, level $level)"
  }
}
verdict [expr {[llength $wrong] == 0}] "ports on their edge and on $::env(MAX_ROUTING_LAYER) or below: [llength $wrong] misplaced [lrange $wrong 0 4]"

# the flow's top signal layer is the specification's
set limits [open signoff/hsel.limits.toml]
regexp -line {^top_layer\s*=\s*"(\S+)"} [read $limits] -> specified_layer
close $limits
verdict [expr {$::env(MAX_ROUTING_LAYER) eq $specified_layer}] \
  "top signal layer $::env(MAX_ROUTING_LAYER), specified $specified_layer"

# routing layers: signal wires up to the top signal layer, read from the DEF
# since the database has no plain list of a wire's layers
set top_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_layer} {
    lappend top_layers [$layer getName]
  }
}
set high_wires 0
set def [open $::env(CHECK_DEF)]
set in_nets 0
while {[gets $def line] >= 0} {
  if {[regexp {^NETS } $line]} {
    set in_nets 1
  } elseif {[regexp {^END NETS} $line]} {
    break
  } elseif {$in_nets && [regexp {(?:ROUTED|NEW) (\S+) } $line -> layer] && $layer in $top_layers} {
    incr high_wires
  }
}
close $def
verdict [expr {$high_wires == 0}] "signal wires above $::env(MAX_ROUTING_LAYER): $high_wires"
set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} {
        dict set supply_layers [[$shape getTechLayer] getName] 1
      }
    }
  }
}
verdict [expr {[dict exists $supply_layers M8] && [dict exists $supply_layers M9]}] \
  "supply straps on [lsort [dict keys $supply_layers]]"

# Scan chains are traced from each scan_in to its scan_out, through the
# buffers and inverters, clock inverters among them, that repair puts on the way.
proc successor {net} {
  set level [list $net]
  for {set depth 0} {$depth < 24 && [llength $level]} {incr depth} {
    foreach net $level {
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return [list flop [$iterm getInst]]
        }
      }
    }
    foreach net $level {
      foreach port [$net getBTerms] {
        if {[string match scan_out* [$port getName]]} {
          return [list port [$port getName]]
        }
      }
    }
    set next {}
    foreach net $level {
      foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {![$iterm isInputSignal] || ![regexp {^(BUF|HB|INV|CKINV)} $master]} continue
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set level $next
  }
  return {}
}
set flops {}
foreach inst $cells {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set flops [$inst getName] 0
  }
}
set lengths {}
set broken {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set end ""
  while {$net ne "NULL"} {
    lassign [successor $net] kind item
    if {$kind ne "flop"} {
      set end $item
      break
    }
    if {[dict get $flops [$item getName]]} {
      lappend broken "chain $chain passes [$item getName] twice"
      break
    }
    dict set flops [$item getName] 1
    incr length
    set net [[$item findITerm QN] getNet]
  }
  if {$end ne "scan_out\[$chain\]"} {
    lappend broken "chain $chain ends at '$end'"
  }
  lappend lengths $length
}
set unchained [llength [lsearch -all [dict values $flops] 0]]
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
verdict [expr {[llength $broken] == 0 && $unchained == 0 && $spread <= 1}] \
  "scan chains: lengths $lengths, [dict size $flops] scan flops, $unchained off chain [lrange $broken 0 3]"

puts "floorplan check: $misses missed"
exit [expr {$misses > 0}]
