source [file dirname [info script]]/read_layout.tcl
read_layout ss $::env(CHECK_DEF) $::env(CHECK_SPEF) $::env(CHECK_SDC)
set block [ord::get_db_block]
set misses 0

# spare cells that a metal-only change took, from its list
set used_spares {}
set used_file [expr {[info exists ::env(CHECK_SPARES_USED)] ? $::env(CHECK_SPARES_USED) : ""}]
if {$used_file ne ""} {
  if {[catch {open $used_file r} channel]} {
    puts "MISS: list of used spares unreadable: $channel"
    exit 1
  }
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  if {[lindex $lines 0] ne "island\tinstance\tmaster\trole"} {
    puts "MISS: $used_file has the header [list [lindex $lines 0]], expected island, instance, master and role"
    exit 1
  }
  set number 1
  foreach line [lrange $lines 1 end] {
    incr number
    lassign [split $line \t] island name master_name role
    set inst [$block findInst $name]
    if {[llength [split $line \t]] != 4 || [string trim $role] eq ""} {
      puts "MISS: $used_file line $number is not four tab-separated fields: [list $line]"
      incr misses
    } elseif {$inst eq "NULL" || ![string match spare_${island}_* $name]} {
      puts "MISS: $used_file line $number names $name, which is not a spare cell of island $island"
      incr misses
    } elseif {[[$inst getMaster] getName] ne $master_name} {
      puts "MISS: $used_file line $number gives $name as $master_name, the layout has [[$inst getMaster] getName]"
      incr misses
    } elseif {[dict exists $used_spares $name]} {
      puts "MISS: $used_file lists $name twice"
      incr misses
    } else {
      dict set used_spares $name $role
    }
  }
}

set limits {clk_core {380 60} clk_ctrl {450 60}}
set clocked {}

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
    dict lappend ::clocked [get_full_name $pin] $clock $arrival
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
      puts [format "MISS: %s memory clock pins reach %.1f ps, over %d ps" $clock $last $insertion_limit]
      incr misses
    }
  }
}

# Every register and memory clock pin must be reached from the clock pin
# through buffers, inverters and the named clock gates alone, with the clock
# upright.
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

proc driver {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getInst]
    }
  }
  return NULL
}

proc describe {inst} {
  if {$inst eq "NULL"} {
    return "no driver"
  }
  return "[$inst getName] ([[$inst getMaster] getName])"
}

# A used spare flip-flop must hang on a leaf of the core clock with no clock
# gate above it. Every gate on the tree is a named gate, any other being a
# stray, and each of them can stop its clock: a lane gate while its lane is
# idle or masked, the control gate in every other core cycle.
proc used_clock_faults {key iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return "$key is open"
  }
  set source [describe [driver $net]]
  if {![dict exists $::reached $key]} {
    return "$key is on [$net getName] from $source, not reached from clk"
  }
  lassign [dict get $::reached $key] depth inversions gate
  if {$gate ne "clk"} {
    return "$key is on [$net getName] behind the clock gate $gate"
  }
  set clocks [expr {[dict exists $::clocked $key] ? [dict get $::clocked $key] : {}}]
  if {[llength $clocks] != 2 || [lindex $clocks 0] ne "clk_core"} {
    return "$key is on [$net getName], timed on [lmap {clock -} $clocks { set clock }], not on clk_core alone"
  }
  foreach pin [$net getITerms] {
    if {![$pin isOutputSignal] && ![clock_pin $pin]} {
      return "$key is on [$net getName], which is not a leaf: it also feeds [[$pin getInst] getName]"
    }
  }
  return ""
}

# Unused spare flip-flops stay off the clock, with the clock pin tied low.
proc tied_low {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set inst [driver $net]
  expr {$inst ne "NULL" && [string match TIELO* [[$inst getMaster] getName]]}
}

# every clock pin, traced or not
set spares 0
set spares_wrong {}
set used_wrong {}
set used_flops {}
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
      incr spares
      if {![dict exists $used_spares [$inst getName]]} {
        if {[dict exists $reached $key] || ![tied_low $iterm]} {
          lappend spares_wrong $key
        }
        continue
      }
      lappend used_flops [$inst getName]
      set fault [used_clock_faults $key $iterm]
      if {$fault ne ""} {
        lappend used_wrong $fault
        continue
      }
      set net [$iterm getNet]
      lassign [dict get $reached $key] depth
      puts [format "used spare %s (%s): leaf %s from %s, %d cells from the pin, no clock gate, arrival %.1f ps" \
        $key [dict get $used_spares [$inst getName]] [$net getName] [describe [driver $net]] $depth \
        [lindex [dict get $clocked $key] 1]]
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
set idle_spares [expr {$spares - [llength $used_flops]}]
puts "spare flip-flops: $spares, [llength $used_flops] used with [expr {[llength $used_flops] - [llength $used_wrong]}]\
  on an ungated clk_core leaf, $idle_spares unused with [expr {$idle_spares - [llength $spares_wrong]}] tied low off the clock"
foreach {problem list} [list "clock pins not reached from clk" $missing \
  "unused spare clock pins on the clock or not tied low" $spares_wrong \
  "used spare flip-flops not on an ungated clk_core leaf" $used_wrong \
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
