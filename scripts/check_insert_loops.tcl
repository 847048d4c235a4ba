source [file dirname [info script]]/read_layout.tcl
set corner $::env(CHECK_CORNER)
read_layout $corner $::env(CHECK_DEF) $::env(CHECK_SPEF) $::env(CHECK_SDC)
set check [dict get {ss setup ff hold} $corner]
set property [dict get {setup slack_max hold slack_min} $check]
set delay [dict get {setup max hold min} $check]

# insertion unit registers by lane
set lanes {}
foreach cell [all_registers -cells] {
  if {[regexp {^lanes\\?\[(\d+)\\?\]\.u_lane\.u_insert\.} [get_full_name $cell] -> lane]} {
    dict lappend lanes $lane $cell
  }
}

# Pin slack is the worst over the paths through the pin, so the data inputs
# give the paths into the unit and the outputs the paths out of it.
proc worst {pins property} {
  set slack inf
  set where ""
  foreach pin $pins {
    set value [get_property $pin $property]
    if {[string is double -strict $value] && $value < $slack} {
      set slack $value
      set where [get_full_name $pin]
    }
  }
  list $slack $where
}

set misses 0
set overall inf
puts [format "%-5s %9s %10s %10s %10s  %s" lane registers "loop (ps)" "into (ps)" "out (ps)" "worst pin ($check at $corner)"]
for {set lane 0} {$lane < $::env(LANES)} {incr lane} {
  if {![dict exists $lanes $lane]} {
    puts "MISS: lane $lane has no insertion registers"
    incr misses
    continue
  }
  set cells [dict get $lanes $lane]
  set inputs {}
  set outputs {}
  foreach cell $cells {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin is_clock]} continue
      if {[get_property $pin direction] eq "output"} {
        lappend outputs $pin
      } else {
        lappend inputs $pin
      }
    }
  }
  lassign [worst $inputs $property] into into_pin
  lassign [worst $outputs $property] out_of out_of_pin
  if {$into == inf || $out_of == inf} {
    puts "MISS: lane $lane has insertion registers with no timed path"
    incr misses
    continue
  }
  set loop inf
  foreach path [find_timing_paths -from $cells -to $cells -path_delay $delay] {
    set loop [expr {min($loop, [get_property $path slack])}]
  }
  if {$loop == inf} {
    puts "MISS: lane $lane has no timed path within its insertion unit"
    incr misses
    continue
  }
  set lane_worst [expr {min($into, $out_of)}]
  set pin [expr {$into <= $out_of ? $into_pin : $out_of_pin}]
  puts [format "%-5d %9d %10.1f %10.1f %10.1f  %s" $lane [llength $cells] $loop $into $out_of $pin]
  puts [format "FIGURE insert_${check}_slack_lane${lane}_ps %.1f" $lane_worst]
  set overall [expr {min($overall, $lane_worst)}]
  if {$lane_worst < 0} {
    puts [format "MISS: lane %d %s slack %.1f ps" $lane $check $lane_worst]
    incr misses
  }
}
if {[dict size $lanes] != $::env(LANES)} {
  puts "MISS: insertion units in lanes [lsort -integer [dict keys $lanes]], expected $::env(LANES)"
  incr misses
}
if {$overall != inf} {
  puts [format "FIGURE insert_${check}_slack_ps %.1f" $overall]
}

puts "insertion loop check at $corner: $misses missed"
exit [expr {$misses > 0}]
