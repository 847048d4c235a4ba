source [file dirname [info script]]/read_layout.tcl
read_layout ss $::env(CHECK_DEF) $::env(CHECK_SPEF) $::env(CHECK_SDC)

set limits {clk_core {380 60} clk_ctrl {450 60}}
set misses 0

# Arrivals are the late ones with the 5% derate, the worst that the tree gives
# at sign-off. Skew compares late with late, since early against late would
# count the derate as skew.
proc sinks {clock} {
  set registers {}
  set memories {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set inst [$pin instance]
    set outputs [get_pins -of_objects $inst -filter "direction == output"]
    if {1 in [lmap output $outputs { sta::is_clock $output }]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      error "no arrival at [get_full_name $pin]"
    }
    if {[get_property $inst ref_name] in $::env(MACRO_NAMES)} {
      lappend memories [list $arrival [get_full_name $pin]]
    } else {
      lappend registers [list $arrival [get_full_name $pin]]
    }
  }
  list [lsort -real -index 0 $registers] [lsort -real -index 0 $memories]
}

foreach {clock limit} $limits {
  lassign $limit insertion_limit skew_limit
  lassign [sinks $clock] registers memories
  if {[llength $registers] == 0} {
    puts "MISS: $clock reaches no register"
    incr misses
    continue
  }
  lassign [lindex $registers 0] earliest earliest_pin
  lassign [lindex $registers end] latest latest_pin
  set skew [expr {$latest - $earliest}]
  puts [format "%s: %d registers, arrival %.1f to %.1f ps, skew %.1f ps" $clock [llength $registers] $earliest $latest $skew]
  puts "  earliest $earliest_pin"
  puts "  latest $latest_pin"
  puts [format "FIGURE ${clock}_insertion_ps %.1f" $latest]
  puts [format "FIGURE ${clock}_skew_ps %.1f" $skew]
  if {$latest > $insertion_limit} {
    puts [format "MISS: %s insertion %.1f ps over %d ps" $clock $latest $insertion_limit]
    incr misses
  }
  if {$skew > $skew_limit} {
    puts [format "MISS: %s skew %.1f ps over %d ps" $clock $skew $skew_limit]
    incr misses
  }

  if {[llength $memories]} {
    lassign [lindex $memories 0] first first_pin
    lassign [lindex $memories end] last last_pin
    puts [format "%s memories: %d clock pins, arrival %.1f to %.1f ps" $clock [llength $memories] $first $last]
    puts "  earliest $first_pin"
    puts "  latest $last_pin"
    puts [format "FIGURE ${clock}_memory_insertion_ps %.1f" $last]
    puts [format "FIGURE ${clock}_memory_earliest_ps %.1f" $first]
    if {$last > $insertion_limit} {
      puts [format "note: %s memory clock pins reach %.1f ps, over the %d ps insertion limit of the registers" \
        $clock $last $insertion_limit]
    }
  }
}

puts "clock tree check: $misses missed"
exit [expr {$misses > 0}]
