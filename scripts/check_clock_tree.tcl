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

# Every register and memory clock pin must be reached from the clock pin
# through buffers, inverters and the named clock gates alone, with the clock
# upright.
set block [ord::get_db_block]
set gate_pattern {^(u_ctrl_gate|lanes\\?\[[0-9]+\\?\]\.u_lane\.u_clock_gate)\.u_cell$}
set gates {}
foreach inst [$block getInsts] {
  if {[regexp $gate_pattern [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
    dict set gates [$inst getName] 0
  }
}
set expected_gates [expr {1 + $::env(LANES)}]
if {[dict size $gates] != $expected_gates} {
  puts "MISS: [dict size $gates] named clock gates found, $expected_gates expected"
  incr misses
}

proc clock_pin {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    return [regexp {clk$} [[$iterm getMTerm] getName]]
  }
  expr {[[$iterm getMTerm] getSigType] eq "CLOCK" && ![string match ICG* [$master getName]]}
}

set reached {}
set strays {}
set buffers 0
set level [list [list [[$block findBTerm clk] getNet] 0 0 clk]]
set seen {}
while {[llength $level]} {
  set next {}
  foreach item $level {
    lassign $item net depth inversions gate
    if {[dict exists $seen [$net getName]]} {
      lappend strays "[$net getName] reached twice"
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[dict exists $gates $name] && $pin eq "CLK"} {
        dict set gates $name 1
        set output [$inst findITerm GCLK]
        set below [list [expr {$depth + 1}] $inversions $name]
      } elseif {[regexp {^(BUF|INV)} $master] && $pin eq "A"} {
        incr buffers
        set output [$inst findITerm Y]
        set below [list [expr {$depth + 1}] [expr {$inversions + [string match INV* $master]}] $gate]
      } elseif {[clock_pin $iterm]} {
        dict set reached "$name/$pin" [list $depth $inversions $gate]
        continue
      } else {
        lappend strays "$name/$pin ($master)"
        continue
      }
      if {[$output getNet] eq "NULL"} {
        lappend strays "$name drives nothing"
      } else {
        lappend next [list [$output getNet] {*}$below]
      }
    }
  }
  set level $next
}

# Spare flip-flops stay off the clock until a fix takes them, with the clock
# pin tied low.
proc spare_clock_tied {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 1
  }
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [expr {![string match TIELO* [[[$pin getInst] getMaster] getName]]}]
    }
  }
  return 1
}

# every clock pin, traced or not
set spares 0
set spares_wrong {}
set registers 0
set memories 0
set missing {}
set inverted {}
set depths {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {![clock_pin $iterm]} continue
    set key "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[string match spare_* [$inst getName]]} {
      if {[dict exists $reached $key] || [spare_clock_tied $iterm]} {
        lappend spares_wrong $key
      }
      incr spares
      continue
    }
    if {![dict exists $reached $key]} {
      lappend missing $key
      continue
    }
    lassign [dict get $reached $key] depth inversions gate
    if {$inversions % 2} {
      lappend inverted $key
    }
    if {[[$inst getMaster] isBlock]} {
      incr memories
    } else {
      incr registers
      set group [expr {$gate eq "clk" ? "clk" : ([string match u_ctrl_gate* $gate] ? "control gate" : "lane gates")}]
      dict lappend depths $group $depth
    }
  }
}
set unused [lmap {name used} $gates { if {$used} continue; set name }]
puts "clock trace: $registers register and $memories memory clock pins through $buffers buffers and [llength [lsearch -all [dict values $gates] 1]] clock gates"
foreach group {clk "control gate" "lane gates"} {
  if {[dict exists $depths $group]} {
    set counts [dict get $depths $group]
    puts [format "  %s: %d registers, %d to %d cells from the pin" $group [llength $counts] \
      [tcl::mathfunc::min {*}$counts] [tcl::mathfunc::max {*}$counts]]
  }
}
puts "spare flip-flops: $spares, clock pins tied low"
foreach {problem list} [list "clock pins not reached from clk" $missing \
  "spare clock pins on the clock or not tied low" $spares_wrong \
  "clock pins reached through an odd number of inverters" $inverted \
  "pins or nets on the clock other than buffers, inverters, named gates and clock pins" $strays \
  "named clock gates not reached" $unused] {
  if {[llength $list]} {
    puts "MISS: [llength $list] $problem: [lrange $list 0 4]"
    incr misses
  }
}
if {$registers == 0} {
  puts "MISS: no register clock pin traced"
  incr misses
}

puts "clock tree check: $misses missed"
exit [expr {$misses > 0}]
