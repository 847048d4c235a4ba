# The slice balanced its spine to release 1.2's clock arrivals at the port
# registers, so each group of them is brought to release 1.2's mean at SS and
# FF. A group that arrives early gets a buffer of its own on each leaf net, in
# front of its registers' clock pins, from the list of delay cells in turn. A
# stage that leaves the group's larger miss of the two corners no smaller is
# taken out again, and the next is not tried.
source scripts/port_registers.tcl

proc reference_arrivals {file} {
  set reference {}
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    set fields [split $line \t]
    if {[string match #* $line] || [llength $fields] != 6 || ![string is double -strict [lindex $fields 3]]} continue
    dict set reference [lindex $fields 1] [lindex $fields 0] [lindex $fields 3]
  }
  close $channel
  return $reference
}

# Both corners share this session, so the late arrival is SS's and the early
# one FF's. Each corner's mean, midway between its early and late arrivals,
# is taken from them by the shares that one-corner sessions of the tree gave.
proc group_means {clock_pins} {
  set late 0.0
  set early 0.0
  foreach pin $clock_pins {
    set late [expr {$late + [get_property $pin arrival_max_rise]}]
    set early [expr {$early + [get_property $pin arrival_min_rise]}]
  }
  set count [llength $clock_pins]
  list [expr {$late / $count * $::env(ARRIVAL_SS_SHARE)}] [expr {$early / $count * $::env(ARRIVAL_FF_SHARE)}]
}

proc clock_pin {inst} {
  sta::find_pin "[get_full_name [sta::find_instance [$inst getName]]]/[clock_mterm [$inst getMaster]]"
}

# clock pins of a group's registers by the leaf net that feeds them
proc group_leaves {registers} {
  set leaves {}
  foreach inst $registers {
    dict lappend leaves [[$inst findITerm [clock_mterm [$inst getMaster]]] getNet] [clock_pin $inst]
  }
  return $leaves
}

proc arrival_miss {ss ff ss_aim ff_aim} {
  expr {max(abs($ss_aim - $ss), abs($ff_aim - $ff))}
}

# the loads go back to the leaf net, and the buffer and its net go
proc remove_stage {buffers} {
  foreach inst $buffers {
    set leaf [[$inst findITerm A] getNet]
    set net [[$inst findITerm Y] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $inst} {
        $iterm disconnect
        $iterm connect $leaf
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

set block [ord::get_db_block]
set reference [reference_arrivals $::env(PORT_ARRIVALS)]
set members [port_registers $block]
set report [open $reports/arrivals.rpt w]
puts $report [format "%-11s %8s %8s %8s %8s  %s" group ss_ps ff_ps ss_aim ff_aim buffers]
# A register of two groups, such as the core reset synchronizer's last flop,
# which reaches both road_ready and fit_valid, takes the stages of the first
# group alone, so that it is not buffered once for each.
set index 0
set staged {}
foreach {group clock inputs outputs} $port_groups {
  set names [dict keys [dict get $members $group registers]]
  set pins [lmap name $names { clock_pin [$block findInst $name] }]
  set registers {}
  foreach name $names {
    if {![dict exists $staged $name]} {
      lappend registers [$block findInst $name]
      dict set staged $name $group
    }
  }
  lassign [list [dict get $reference $group ss] [dict get $reference $group ff]] ss_aim ff_aim
  set added {}
  foreach cell $::env(ARRIVAL_BUFFERS) {
    lassign [group_means $pins] ss ff
    if {$ss >= $ss_aim && $ff >= $ff_aim} break
    set miss [arrival_miss $ss $ff $ss_aim $ff_aim]
    set stage {}
    dict for {leaf loads} [group_leaves $registers] {
      set buffer [$block findInst [get_full_name [insert_buffer -buffer_cell $cell -load_pins $loads \
        -buffer_name clock_port_$index -net_name clock_port_net_$index]]]
      [[$buffer findITerm Y] getNet] setSigType CLOCK
      lappend stage $buffer
      incr index
    }
    estimate_parasitics -placement
    lassign [group_means $pins] ss ff
    if {[arrival_miss $ss $ff $ss_aim $ff_aim] >= $miss} {
      remove_stage $stage
      estimate_parasitics -placement
      break
    }
    lappend added $cell
  }
  lassign [group_means $pins] ss ff
  puts $report [format "%-11s %8.1f %8.1f %8.1f %8.1f  %s" $group $ss $ff $ss_aim $ff_aim [join $added ,]]
}
close $report
detailed_placement
