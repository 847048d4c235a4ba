source [file dirname [info script]]/read_layout.tcl
source [file dirname [info script]]/port_registers.tcl
set corner $::env(CHECK_CORNER)
set misses 0
set tolerance 10.0

# release 1.2's figures, from the same script on its layout
set header {corner group registers mean_ps min_ps max_ps}
set reference {}
set reference_file [expr {[info exists ::env(CHECK_REFERENCE)] ? $::env(CHECK_REFERENCE) : ""}]
if {$reference_file ne ""} {
  if {[catch {open $reference_file} channel]} {
    puts "MISS: reference unreadable: $channel"
    exit 1
  }
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  set seen_header 0
  set number 0
  foreach line $lines {
    incr number
    if {[string match #* $line]} continue
    set fields [split $line \t]
    if {!$seen_header} {
      if {$fields ne $header} {
        puts "MISS: $reference_file line $number is not the header [join $header {, }]"
        exit 1
      }
      set seen_header 1
    } elseif {[llength $fields] != 6 || ![string is double -strict [lindex $fields 3]]} {
      puts "MISS: $reference_file line $number is not a row of six fields: [list $line]"
      incr misses
    } elseif {[lindex $fields 0] eq $corner} {
      dict set reference [lindex $fields 1] [lrange $fields 2 end]
    }
  }
  if {!$seen_header || $misses} {
    puts "MISS: $reference_file has no header or unreadable rows"
    exit 1
  }
}

read_layout $corner $::env(CHECK_DEF) $::env(CHECK_SPEF) $::env(CHECK_SDC)
set block [ord::get_db_block]
set members [port_registers $block]
set clock_pins {}
foreach clock [all_clocks] {
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    dict set clock_pins [get_name $clock] [[sta::sta_to_db_inst [$pin instance]] getName] $pin
  }
}

# A net that the parasitics leave out is timed as a bare pin load, so the
# parasitics of another layout would read nearly right. Every net of the
# clock tree, from the pin through buffers, inverters and clock gates, must
# therefore be annotated.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [split $annotation \n] {
  if {[string match " *" $line]} {
    dict set unannotated [string trim $line] 1
  }
}
set tree_nets 0
set bare {}
set level [list [[$block findBTerm clk] getNet]]
while {[llength $level]} {
  set next {}
  foreach net $level {
    incr tree_nets
    set driver [expr {[$net getBTerms] ne "" ? "clk" : ""}]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm isOutputSignal]} {
        set driver [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^(BUF|INV)} $master] && $pin eq "A"} {
        set output [$inst findITerm Y]
      } elseif {[string match ICG* $master] && $pin eq "CLK"} {
        set output [$inst findITerm GCLK]
      } else {
        continue
      }
      if {[$output getNet] ne "NULL"} {
        lappend next [$output getNet]
      }
    }
    if {[dict exists $unannotated $driver]} {
      lappend bare [$net getName]
    }
  }
  set level $next
}
puts "parasitics: [dict size $unannotated] drivers unannotated, [llength $bare] of them on the $tree_nets nets of the clock tree"
if {[llength $bare]} {
  puts "MISS: [llength $bare] clock tree nets have no parasitics: [lrange $bare 0 4]"
  incr misses
}

# A register's arrival is midway between its early and late arrivals of the
# rising clock edge at its clock pin, as the port budgets count them.
set rows {}
set listing {}
puts [format "%-11s %9s %10s %10s %10s  (%s, from the clock pin)" group registers "mean (ps)" "min (ps)" "max (ps)" [string toupper $corner]]
foreach {group clock inputs outputs} $port_groups {
  set arrivals {}
  dict for {name ports} [dict get $members $group registers] {
    if {![dict exists $clock_pins $clock $name]} {
      puts "MISS: $group register $name is not clocked by $clock"
      incr misses
      continue
    }
    set pin [dict get $clock_pins $clock $name]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      puts "MISS: no clock arrival at [get_full_name $pin]"
      incr misses
      continue
    }
    set arrival [expr {($early + $late) / 2}]
    lappend arrivals $arrival
    lappend listing [list $group $name [join [lsort [dict keys $ports]] ,] [format %.1f $arrival]]
  }
  foreach kind {memories gates} {
    set found [dict get $members $group $kind]
    if {[dict size $found]} {
      puts "note: $group ports reach [dict size $found] $kind, which are no port registers: [lrange [dict keys $found] 0 4]"
    }
  }
  if {![llength $arrivals]} {
    puts "MISS: $group has no port register"
    incr misses
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set row [list $corner $group [llength $arrivals] {*}[lmap value [list $mean [tcl::mathfunc::min {*}$arrivals] \
    [tcl::mathfunc::max {*}$arrivals]] { format %.1f $value }]]
  lappend rows $row
  puts [format "%-11s %9d %10s %10s %10s" {*}[lrange $row 1 end]]
}

if {[info exists ::env(CHECK_OUT)] && $::env(CHECK_OUT) ne ""} {
  set out [open $::env(CHECK_OUT) w]
  foreach row $rows {
    puts $out [join $row \t]
  }
  close $out
  set out [open $::env(CHECK_OUT).registers w]
  puts $out [join {group register ports arrival_ps} \t]
  foreach line $listing {
    puts $out [join $line \t]
  }
  close $out
}

if {$reference_file ne ""} {
  puts [format "%-11s %10s %10s %12s %10s" group "mean (ps)" "release 1.2" "difference" registers]
  foreach row $rows {
    lassign $row - group count mean
    if {![dict exists $reference $group]} {
      puts "MISS: the reference has no $group row at $corner"
      incr misses
      continue
    }
    lassign [dict get $reference $group] reference_count reference_mean
    set difference [expr {$mean - $reference_mean}]
    puts [format "%-11s %10.1f %10.1f %+12.1f %10s" $group $mean $reference_mean $difference "$count ($reference_count)"]
    puts [format "FIGURE port_arrival_%s_%s_ps %.1f" $group $corner $mean]
    if {abs($difference) > $tolerance} {
      puts [format "MISS: %s mean arrival at %s is %.1f ps, %+.1f ps from release 1.2's %.1f ps, over %.0f ps" \
        $group [string toupper $corner] $mean $difference $reference_mean $tolerance]
      incr misses
    }
    if {$count != $reference_count} {
      puts "note: $group has $count registers, release 1.2 had $reference_count"
    }
  }
}

puts "port arrival check at [string toupper $corner]: $misses missed"
exit [expr {$misses > 0}]
