# Port groups by name, with the clock of their registers and the patterns of
# their input and output ports.
set port_groups {
  roads_hits clk_core {road_* hit_*} {road_*}
  ctrl_phase clk_core {ctrl_phase} {}
  fitter clk_core {fit_*} {fit_*}
  axi clk_ctrl {axi_*} {axi_*}
}

proc is_sequential {master} {
  set name [$master getName]
  if {![dict exists $::sequential_masters $name]} {
    set clocked [$master isBlock]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "CLOCK"} {
        set clocked 1
      }
    }
    dict set ::sequential_masters $name $clocked
  }
  dict get $::sequential_masters $name
}
set sequential_masters {}

proc clock_mterm {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "CLOCK"} {
      return [$mterm getName]
    }
  }
  return ""
}

# Sequential cells that a net reaches through combinational cells alone, each
# with the pins reached, forward from a net to the cells' inputs or backward to
# the outputs that drive it.
proc sequential_cone {start direction} {
  set found {}
  set queue [list $start]
  set seen [dict create [$start getId] 1]
  for {set index 0} {$index < [llength $queue]} {incr index} {
    set net [lindex $queue $index]
    set nets {}
    foreach iterm [$net getITerms] {
      if {$direction eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[is_sequential [$inst getMaster]]} {
        dict lappend found [$inst getName] [[$iterm getMTerm] getName]
        continue
      }
      foreach pin [$inst getITerms] {
        if {$direction eq "forward" ? [$pin isOutputSignal] : [$pin isInputSignal]} {
          lappend nets [$pin getNet]
        }
      }
    }
    foreach next $nets {
      if {$next eq "NULL" || [dict exists $seen [$next getId]]} continue
      dict set seen [$next getId] 1
      lappend queue $next
    }
  }
  return $found
}

proc matches {patterns name} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# {group {kind {instance {port 1}}}}: the flip-flops of each group under
# registers, with the ports that feed or take each one. Memories and clock
# gates that a port of the group reaches are kept apart, under memories and
# gates.
proc port_registers {block} {
  set members {}
  foreach {group clock inputs outputs} $::port_groups {
    dict set members $group {registers {} memories {} gates {}}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      set io [$bterm getIoType]
      if {$io eq "INPUT" && [matches $inputs $name]} {
        set cone [sequential_cone [$bterm getNet] forward]
      } elseif {$io eq "OUTPUT" && [matches $outputs $name]} {
        set cone [sequential_cone [$bterm getNet] backward]
      } else {
        continue
      }
      dict for {inst_name pins} $cone {
        set master [[$block findInst $inst_name] getMaster]
        if {[$master isBlock]} {
          set kind memories
        } elseif {[string match ICG* [$master getName]]} {
          set kind gates
        } else {
          set kind registers
        }
        dict set members $group $kind $inst_name $name 1
      }
    }
  }
  return $members
}
