source $::env(FLOW_DIR)/setup.tcl
set ::clock_tree_built 1
load_design $::env(CHANGE_START)
set_propagated_clock [all_clocks]
set reports $::env(REPORTS_DIR)/change
file mkdir $reports
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CTS_TRUNK_LAYERS)

# the layout before the change
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [cell_state $inst]
}
set start_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set start_nets [$net getName] [net_pins $net]
  }
}

# registers by their RTL names, without the suffix that synthesis adds
set registers {}
set escaped 0
foreach inst [$block getInsts] {
  if {[string first "\\\[" [$inst getName]] >= 0} {
    set escaped 1
  }
  if {[regexp {^(.*)\$_[A-Z0-9_]+_$} [$inst getName] -> base]} {
    dict set registers [string map {\\ ""} $base] $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    error "no register $name in the layout"
  }
  dict get $::registers $name
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return $net
}

# The patch reads registers at their QN pins and the layer bits at the input
# buffers of their ports, ahead of the hold buffers, and takes over the D pins
# of the response flops and of the hit writer's valid bits.
set taps {}
set takeovers {}
proc tap {port inst pin} {
  dict set ::taps $port [pin_net $inst $pin]
}
proc tap_port {port name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {[llength $loads] == 1} {
    set buffer [[lindex $loads 0] getInst]
    if {[string match BUF* [[$buffer getMaster] getName]]} {
      set net [pin_net $buffer Y]
    }
  }
  dict set ::taps $port $net
}
proc take_over {input output inst} {
  dict set ::taps $input [pin_net $inst D]
  dict set ::takeovers $output [list [$inst findITerm D]]
}

for {set hit 0} {$hit < 4} {incr hit} {
  set base [expr {32 * $hit}]
  take_over "hit_flag\[$hit\]" "hit_flag_masked\[$hit\]" [register "u_hit_writer.beat\[[expr {$base + 31}]\]"]
  for {set bit 0} {$bit < 3} {incr bit} {
    tap_port "hit_layer\[[expr {3 * $hit + $bit}]\]" "hit_data\[[expr {$base + 28 + $bit}]\]"
  }
}
tap handover_n [register phase_q] QN
tap request_valid_n [register u_axi_slave.request_valid] QN
tap request_tag_n [register u_axi_slave.request_tag] QN
tap request_write_n [register u_axi_slave.request_write] QN
tap served_n [register u_regs.served] QN
tap served_tag_n [register u_regs.served_tag] QN
for {set bit 2} {$bit < 16} {incr bit} {
  tap "request_address_n\[$bit\]" [register "u_axi_slave.request_address\[$bit\]"] QN
}
for {set bit 0} {$bit < 8} {incr bit} {
  tap "request_write_data_n\[$bit\]" [register "u_axi_slave.request_write_data\[$bit\]"] QN
}
take_over response_error_next response_error_patched [register u_regs.response_error]
for {set bit 0} {$bit < 32} {incr bit} {
  take_over "response_read_data_next\[$bit\]" "response_read_data_patched\[$bit\]" \
    [register "u_regs.response_read_data\[$bit\]"]
}

# Signals that reach many cells through a buffer tree are joined at the tree's
# net nearest to each pin, once the patch is placed.
proc tree_nets {root} {
  set nets [list $root]
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $nets
}

proc net_driver_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [center [$iterm getInst]]
    }
  }
  set port [lindex [$net getBTerms] 0]
  set box [$port getBBox]
  list [$box xMin] [$box yMin]
}

set trees {}
dict set trees core_rst_n [tree_nets [pin_net [$block findInst u_core_reset.u_bypass] Y]]
dict set trees hit_valid [tree_nets [[$block findBTerm hit_valid] getNet]]
dict set trees scan_en [tree_nets [[$block findBTerm scan_en] getNet]]

# The clock is joined at the leaf of the nearest register of the hit writer or
# the control registers, which run on the ungated core clock.
set clock_leaves {}
foreach base [dict keys $registers] {
  if {[regexp {^u_(regs|hit_writer)\.} $base]} {
    set inst [dict get $registers $base]
    lappend clock_leaves [list {*}[center $inst] [pin_net $inst CLK]]
  }
}

# patch cells
set patch_pins {}
set patch_cells {}
set source [open $::env(CHANGE_CELLS)]
foreach line [split [string trim [read $source]] "\n"] {
  lassign [split $line "\t"] name master pin net
  dict set patch_cells $name $master
  dict lappend patch_pins $name $pin $net
}
close $source

# Flops come in as scan flops, and combinational cells and nets take a prefix so
# that the names that synthesis gave the patch cannot meet the layout's.
set scan_enable [[$block findBTerm scan_en] getNet]
set added {}
set added_names {}
set new_flops {}
dict for {name master} $patch_cells {
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
    set flop_name [expr {$escaped ? [string map {\[ \\\[ \] \\\]} $name] : $name}]
    set inst [odb::dbInst_create $block [find_master SDFHx${drive}_ASAP7_75t_$vt] $flop_name]
    lappend new_flops $inst
    regexp {^(.*)\$_[A-Z0-9_]+_$} $name -> base
    dict set registers $base $inst
  } else {
    set inst [odb::dbInst_create $block [find_master $master] "eco11$name"]
  }
  lappend added $inst
  dict set added_names [$inst getName] 1
  dict set patch_insts $name $inst
}

set patch_nets {}
set tree_pins {}
dict for {name pins} $patch_pins {
  set inst [dict get $patch_insts $name]
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {$net eq "clk" || [dict exists $trees $net]} {
      lappend tree_pins [list $iterm $net]
    } elseif {[dict exists $taps $net]} {
      $iterm connect [dict get $taps $net]
    } elseif {[dict exists $takeovers $net]} {
      if {![dict exists $patch_nets $net]} {
        set new_net [odb::dbNet_create $block "eco11_[string map {[ _ ] _} $net]"]
        foreach target [dict get $takeovers $net] {
          $target disconnect
          $target connect $new_net
        }
        dict set patch_nets $net $new_net
      }
      $iterm connect [dict get $patch_nets $net]
    } elseif {[string match _*_ $net]} {
      if {![dict exists $patch_nets $net]} {
        dict set patch_nets $net [odb::dbNet_create $block "eco11$net"]
      }
      $iterm connect [dict get $patch_nets $net]
    } else {
      error "patch pin $name/$pin is on $net, which the stage does not know"
    }
  }
}
foreach flop $new_flops {
  [$flop findITerm SE] connect $scan_enable
}
# placement: each new cell starts at the mean of the cells it shares nets with,
# then the new cells alone are legalized, all others locked in place
proc neighbours {inst placed} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {CLOCK POWER GROUND}} continue
    if {[llength [$net getITerms]] > 40} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour ne $inst && [dict exists $placed [$neighbour getName]]} {
        lappend points [dict get $placed [$neighbour getName]]
      }
    }
    foreach port [$net getBTerms] {
      set box [$port getBBox]
      lappend points [list [$box xMin] [$box yMin]]
    }
  }
  return $points
}

set placed {}
foreach inst [$block getInsts] {
  if {![dict exists $added_names [$inst getName]]} {
    dict set placed [$inst getName] [center $inst]
  }
}
set seeds {}
for {set round 0} {$round < 20} {incr round} {
  set next $placed
  foreach inst $added {
    set points [neighbours $inst $placed]
    if {[llength $points]} {
      set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
      set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
      dict set next [$inst getName] [list $x $y]
    }
  }
  set placed $next
}
# The hit port's lookup starts at the beat register of its hit, by the port,
# since the port budget leaves it little time for wire.
proc fan_in_cone {inst} {
  set cone {}
  set queue [list $inst]
  while {[llength $queue]} {
    set cell [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL"} continue
      foreach driver [$net getITerms] {
        set source [$driver getInst]
        if {[$driver isOutputSignal] && [dict exists $::added_names [$source getName]]
            && ![[$source getMaster] isSequential] && ![dict exists $cone [$source getName]]} {
          dict set cone [$source getName] $source
          lappend queue $source
        }
      }
    }
  }
  dict values $cone
}
for {set hit 0} {$hit < 4} {incr hit} {
  set beat [register "u_hit_writer.beat\[[expr {32 * $hit + 31}]\]"]
  set anchor [center $beat]
  foreach flop [list $beat [register "u_layer_mask.hit_masked\[$hit\]"]] {
    foreach inst [fan_in_cone $flop] {
      dict set placed [$inst getName] $anchor
    }
  }
  dict set placed [[register "u_layer_mask.hit_masked\[$hit\]"] getName] $anchor
}

foreach inst $added {
  if {![dict exists $placed [$inst getName]]} {
    error "new cell [$inst getName] is joined to no placed cell"
  }
  lassign [dict get $placed [$inst getName]] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

global_route -start_incremental
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $added_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement

# tree signals at the nearest net of their tree
proc nearest {candidates x y} {
  set best ""
  set distance 1e18
  foreach candidate $candidates {
    lassign $candidate cx cy net
    set d [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$d < $distance} {
      set distance $d
      set best $net
    }
  }
  return $best
}

set tree_candidates {}
dict for {signal nets} $trees {
  dict set tree_candidates $signal [lmap net $nets { list {*}[net_driver_place $net] $net }]
}
foreach entry $tree_pins {
  lassign $entry iterm signal
  lassign [center [$iterm getInst]] x y
  if {$signal eq "clk"} {
    $iterm connect [nearest $clock_leaves $x $y]
  } else {
    $iterm connect [nearest [dict get $tree_candidates $signal] $x $y]
  }
}

# Chains are traced from their scan inputs, through the buffers and inverters
# of the shift paths, to keep them balanced: each chain takes as many new flops as
# brings it to an even share, the nearest first.
proc scan_successor {net} {
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return [list flop $inst]
      }
      if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
    foreach port [$net getBTerms] {
      if {[string match {scan_out*} [$port getName]]} {
        return [list port [$port getName]]
      }
    }
  }
  error "scan path from [$net getName] reaches no scan input or scan output"
}

set chains {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set members {}
  lassign [scan_successor [[$block findBTerm "scan_in\[$chain\]"] getNet]] kind next
  while {$kind eq "flop"} {
    lappend members [list {*}[center $next] $next]
    lassign [scan_successor [pin_net $next QN]] kind next
  }
  if {$next ne "scan_out\[$chain\]"} {
    error "chain $chain ends at $next, not at its scan output"
  }
  dict set chains $chain $members
}
set total [llength $new_flops]
dict for {chain members} $chains {
  incr total [llength $members]
}
set share [expr {$total / [dict size $chains]}]
set extra [expr {$total % [dict size $chains]}]
set needs {}
foreach chain [lsort -integer -decreasing -command {apply {{a b} {
    expr {[llength [dict get $::chains $a]] - [llength [dict get $::chains $b]]}
  }}} [dict keys $chains]] {
  set target [expr {$share + ($extra > 0)}]
  incr extra -1
  set need [expr {$target - [llength [dict get $chains $chain]]}]
  if {$need < 0} {
    error "chain $chain is longer than an even share of [expr {$total}] flops"
  }
  dict set needs $chain $need
}

set pairs {}
foreach flop $new_flops {
  lassign [center $flop] x y
  dict for {chain members} $chains {
    set distance 1e18
    foreach member $members {
      lassign $member mx my
      set distance [expr {min($distance, abs($mx - $x) + abs($my - $y))}]
    }
    lappend pairs [list $distance $flop $chain]
  }
}
set assigned {}
foreach pair [lsort -real -index 0 $pairs] {
  lassign $pair distance flop chain
  if {[dict exists $assigned $flop] || [dict get $needs $chain] == 0} continue
  dict set assigned $flop $chain
  dict incr needs $chain -1
}

# each new flop goes in ahead of the nearest flop of its chain, taking over
# that flop's scan input net, hold buffers and all
set spliced {}
foreach flop $new_flops {
  lassign [center $flop] x y
  set members [lmap member [dict get $chains [dict get $assigned $flop]] {
    expr {[dict exists $spliced [lindex $member 2]] ? [continue] : $member}
  }]
  set next [nearest $members $x $y]
  dict set spliced $next 1
  set scan_input [$next findITerm SI]
  set path [$scan_input getNet]
  $scan_input disconnect
  $scan_input connect [pin_net $flop QN]
  [$flop findITerm SI] connect $path
}
dict for {chain members} $chains {
  puts "scan: chain $chain has [expr {[llength $members] + [llength [lmap {flop c} $assigned { expr {$c == $chain ? 1 : [continue]} }]]}] flops"
}

# Slew, load and setup of the changed nets. The patch's drivers are weak and
# some of its nets, the scan splices above all, cross much of the die. Only new
# cells may change, and new buffers are legalized with the rest locked.
foreach inst $locked {
  $inst setDoNotTouch 1
}
repair_design
repair_timing -setup
foreach inst $locked {
  $inst setDoNotTouch 0
}
detailed_placement

# spare cells in free sites
if {[file exists $::env(FLOW_DIR)/spares.tcl]} {
  source $::env(FLOW_DIR)/spares.tcl
}

foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# moved and changed cells, and the nets to route again
set moved {}
set resized {}
set removed {}
dict for {name state} $start_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    if {![regexp {^(FILLER|DECAP)} [lindex $state 0]]} {
      lappend removed $name
    }
    continue
  }
  set now [cell_state $inst]
  if {[lindex $now 0] ne [lindex $state 0]} {
    lappend resized $name
  }
  if {[lrange $now 1 end] ne [lrange $state 1 end]} {
    lappend moved $name
  }
}
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [net_pins $net]} {
    dict set touched $name 1
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
global_route -end_incremental
detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER)

set cells_added 0
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] && ![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    incr cells_added
  }
}
set out [open $reports/change.rpt w]
puts $out "patch cells added     [llength $added] ([llength $new_flops] scan flops)"
puts $out "cells added in all    $cells_added"
puts $out "cells removed         [llength $removed]"
puts $out "cells resized         [llength $resized]"
puts $out "cells moved           [llength $moved]"
puts $out "nets routed again     [dict size $touched]"
puts $out "router violations     [expr {[file size $reports/drc.rpt] > 0 ? "see drc.rpt" : 0}]"
foreach name [concat $removed $resized $moved] {
  puts $out "changed: $name"
}
close $out
if {[llength $removed] || [llength $resized] || [llength $moved]} {
  error "the change moved, resized or removed cells of the start layout, see $reports/change.rpt"
}
if {[file size $reports/drc.rpt] > 0} {
  error "the router left violations, see $reports/drc.rpt"
}

global_connect
check_placement
write_db $results/change/$::env(DESIGN_NAME).odb
