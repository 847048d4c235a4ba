source $::env(FLOW_DIR)/setup.tcl
set ::clock_tree_built 1
load_design $::env(METAL_START)
set_propagated_clock [all_clocks]
set reports $::env(REPORTS_DIR)/metal
file mkdir $reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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
foreach inst [$block getInsts] {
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

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name in the layout"
  }
  return $net
}

proc net_place {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [center [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# The flag, built as the RTL states it, from the register outputs and the
# release 1.1 nets that already compute its terms. The masked count's flops
# give their complements at QN, and so does the flag's own flop.
#   set_low  = flag | masked_pending[0]      set_high = masked_pending[1] | masked_pending[2]
#   flag_next = (set_low | set_high) & core_rst_n & !mask_write
#   read = flag & start & !request_write & select_status, ORed into bit 1 of the response
# eco11_260_ is core_rst_n & !mask_write from the layer mask's write enable, and
# _023550_ is the complement of start & !request_write & select_status from the
# response's read decode; make equiv-eco proves the result.
set flag_next_enable [find_net eco11_260_]
set status_read_n [find_net _023550_]
set pending {}
foreach bit {0 1 2} {
  lappend pending [pin_net [register "u_layer_mask.masked_pending\[$bit\]"] QN]
}

# The read data of bit 1 reaches the response flop through release 1.1's
# AO221, whose C input is the release 1.0 read data with under 45 ps of setup
# slack at SS, too little for a gate more. The flag joins the AO221's first
# pair instead (the HITS_MASKED read term): a spare AO22 takes that pair and
# the flag's read term, and drives both inputs of the pair.
set response [register "u_regs.response_read_data\[1\]"]
set merge [[lindex [lmap iterm [[pin_net $response D] getITerms] {
  expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0] getInst]
if {![string match AO221* [[$merge getMaster] getName]]} {
  error "bit 1 of the response is not read through an AO221 as expected"
}
set pair [list [pin_net $merge A1] [pin_net $merge A2]]

# gates in the order they are taken: name, spare kind, pins with their nets
# (a new net by name, an existing net, or the island's tie-high net)
set gates [list \
  flag dffhqn [list D masked_flag_next QN masked_flag_n] \
  set_high nand2 [list A [lindex $pending 1] B [lindex $pending 2] Y masked_flag_set_high] \
  set_low nand2 [list A masked_flag_n B [lindex $pending 0] Y masked_flag_set_low] \
  next ao22 [list A1 masked_flag_set_low A2 $flag_next_enable B1 masked_flag_set_high \
    B2 $flag_next_enable Y masked_flag_next] \
  read nor2 [list A $status_read_n B masked_flag_n Y masked_flag_read] \
  response ao22 [list A1 [lindex $pair 0] A2 [lindex $pair 1] B1 masked_flag_read B2 high \
    Y masked_flag_response]]

# each input is taken off its tie net and joined to the change's net
set new_nets {}
proc joined_net {value island} {
  global new_nets block
  if {$value eq "high"} {
    return [find_net spare_${island}_high]
  }
  if {[string match masked_flag_* $value]} {
    if {![dict exists $new_nets $value]} {
      dict set new_nets $value [odb::dbNet_create $block $value]
    }
    return [dict get $new_nets $value]
  }
  return $value
}

# Spares nearest the cells that a gate joins; the flag's flop, taken first, is
# placed by all the existing nets of the change.
set free {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(.+)_([a-z0-9]+)_\d+$} [$inst getName] -> island kind]} {
    dict lappend free $kind [list $inst $island]
  }
}

proc nearest_spare {kind x y} {
  global free
  set best -1
  set distance 1e18
  set index 0
  foreach entry [dict get $free $kind] {
    lassign [center [lindex $entry 0]] sx sy
    set d [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$d < $distance} {
      set distance $d
      set best $index
    }
    incr index
  }
  if {$best < 0} {
    error "no spare $kind left"
  }
  set entry [lindex [dict get $free $kind] $best]
  dict set free $kind [lreplace [dict get $free $kind] $best $best]
  return $entry
}

set anchors [list [center $merge]]
foreach net [list $flag_next_enable $status_read_n {*}$pair {*}$pending] {
  lappend anchors [net_place $net]
}
set spares {}
foreach {gate kind pins} $gates {
  set points [expr {$gate eq "flag" ? $anchors : {}}]
  foreach {pin value} $pins {
    if {[string match masked_flag_* $value]} {
      dict for {other entry} $spares {
        if {[lsearch -exact [lindex $entry 2] $value] >= 0} {
          lappend points [center [lindex $entry 0]]
        }
      }
    } elseif {$value ne "high" && $gate ne "flag"} {
      lappend points [net_place $value]
    }
  }
  if {$gate eq "response"} {
    set points [list [center $merge]]
  }
  set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
  lassign [nearest_spare $kind $x $y] spare island
  dict set spares $gate [list $spare $island $pins]
}

# Clock leaves of the hit writer and the control registers, which run on the
# ungated core clock, so that no lane gate can stop the flag.
set clock_leaves {}
dict for {base inst} $registers {
  if {[regexp {^u_(regs|hit_writer)\.} $base]} {
    lappend clock_leaves [list {*}[center $inst] [pin_net $inst CLK]]
  }
}

proc nearest_leaf {x y} {
  set best ""
  set distance 1e18
  foreach leaf $::clock_leaves {
    lassign $leaf lx ly net
    set d [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$d < $distance} {
      set distance $d
      set best $net
    }
  }
  return $best
}

dict for {gate entry} $spares {
  puts "metal: flag $gate on [[lindex $entry 0] getName]"
}

# the rewiring
global_route -start_incremental
set ties {}
dict for {gate entry} $spares {
  foreach level {low high} {
    dict set ties [find_net spare_[lindex $entry 1]_$level] 1
  }
}
foreach net [dict keys $ties] {
  $net setDoNotTouch 0
}
dict for {gate entry} $spares {
  lassign $entry spare island pins
  $spare setDoNotTouch 0
  foreach {pin value} $pins {
    set iterm [$spare findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect [joined_net $value $island]
  }
}
set flop [lindex [dict get $spares flag] 0]
set clock_pin [$flop findITerm CLK]
$clock_pin disconnect
set leaf [nearest_leaf {*}[center $flop]]
$clock_pin connect $leaf
dict for {gate entry} $spares {
  [lindex $entry 0] setDoNotTouch 1
}
foreach net [dict keys $ties] {
  $net setDoNotTouch 1
}
foreach pin {A1 A2} {
  set iterm [$merge findITerm $pin]
  $iterm disconnect
  $iterm connect [dict get $new_nets masked_flag_response]
}

# Only the nets whose pins changed are routed again, whole and on the flow's
# layers: the masked count's nets and the clock leaf already run up to M7, and
# a lower top layer stops the router on a routed database.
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
global_connect

# no cell may be added, removed, resized or moved
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    lappend changed "added $name"
  } elseif {[cell_state $inst] ne [dict get $start_cells $name]} {
    lappend changed "changed $name"
  }
}
foreach name [dict keys $start_cells] {
  if {[$block findInst $name] eq "NULL"} {
    lappend changed "removed $name"
  }
}

# used spares, by island, and the nets routed again
set used [open $results/metal/spares_used.tsv w]
puts $used "island\tinstance\tmaster\trole"
set out [open $reports/change.rpt w]
dict for {gate entry} $spares {
  lassign $entry spare island
  puts $used "$island\t[$spare getName]\t[[$spare getMaster] getName]\tflag $gate"
  lassign [center $spare] x y
  puts $out [format "spare %-26s %-22s island %-12s at %.2f, %.2f um, flag %s" [$spare getName] \
    [[$spare getMaster] getName] $island [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $gate]
}
close $used
puts $out "flag clock leaf      [$leaf getName]"
set total 0
foreach name [lsort [dict keys $touched]] {
  set wire [[$block findNet $name] getWire]
  set length [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
  set total [expr {$total + $length}]
  puts $out [format "net %-40s %9.2f um" $name [expr {double($length) / $dbu}]]
}
puts $out "nets routed again    [dict size $touched]"
puts $out [format "wire of those nets   %.2f um" [expr {double($total) / $dbu}]]
puts $out "cells changed        [llength $changed]"
puts $out "router violations    [expr {[file size $reports/drc.rpt] > 0 ? "see drc.rpt" : 0}]"
foreach line $changed {
  puts $out "cell $line"
}
close $out
if {[llength $changed]} {
  error "the change touched cells of the start layout, see $reports/change.rpt"
}
if {[file size $reports/drc.rpt] > 0} {
  error "the router left violations, see $reports/drc.rpt"
}

# Timing of the change's paths by the flow's extraction. Only spare buffers
# and rewiring could mend them, so a miss stops the stage with its path.
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing
set timing [open $reports/timing.rpt w]
set misses {}
foreach end [list [$flop getName]/D [$response getName]/D] {
  foreach {delay limit} [list max 0 min $::env(ECO_HOLD_MARGIN)] {
    set path [lindex [find_timing_paths -to [get_pins $end] -path_delay $delay] 0]
    set slack [get_property $path slack]
    puts $timing [format "%-44s %s slack %.2f ps" $end $delay $slack]
    if {$slack < $limit} {
      lappend misses "$end $delay $slack"
    }
  }
}
close $timing
foreach end [list [$flop getName]/D [$response getName]/D] {
  report_checks -to [get_pins $end] -path_delay min_max -fields {cap slew} >> $reports/timing.rpt
}
if {[llength $misses]} {
  error "the change misses timing, see $reports/timing.rpt: $misses"
}

write_db $results/metal/$::env(DESIGN_NAME).odb
write_def $results/metal/$::env(DESIGN_NAME).def
