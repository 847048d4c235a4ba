source $::env(FLOW_DIR)/setup.tcl
set design $::env(DESIGN_NAME)
set handoff $::env(HANDOFF_DIR)
file mkdir $handoff/work

read_db $::env(HANDOFF_FINAL).odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# netlists, with and without taps, fill and decap
write_verilog $handoff/${design}_physical.v
write_verilog -remove_cells [list $::env(TAP_CELL_NAME) {*}$::env(FILL_CELLS)] $handoff/$design.v

# The stock abstract obstructs every layer up to M9 and gives the supply on M9
# alone. The top joins the grid on M8 and M9, so the supply pins are taken
# from the straps of both, and the obstructions keep to the signal layers.
set stock $handoff/work/${design}_stock.lef
write_abstract_lef -bloat_occupied_layers $stock
set source [open $stock]
set lines [split [read $source] "\n"]
close $source

set top_signal [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set digits [expr {int(round(log10($dbu)))}]
proc microns {value} {
  format %.*f $::digits [expr {double($value) / $::dbu}]
}

# stock pins without the supply, up to the obstructions
set kept {}
set skip ""
foreach line $lines {
  if {$skip ne ""} {
    if {[string trim $line] eq $skip} {
      set skip ""
    }
    continue
  }
  if {[regexp {^  PIN (VDD|VSS)$} $line -> name]} {
    set skip "END $name"
    continue
  }
  if {$line eq "  OBS" || $line eq "END $design"} {
    break
  }
  lappend kept $line
}

set out [open $handoff/$design.lef w]
puts $out [join $kept "\n"]
foreach net [$block getNets] {
  set use [$net getSigType]
  if {$use ni {POWER GROUND}} continue
  puts $out "  PIN [$net getName]"
  puts $out "    DIRECTION INOUT ;"
  puts $out "    USE $use ;"
  puts $out "    PORT"
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getRoutingLevel] <= $top_signal} continue
      dict lappend shapes [[$box getTechLayer] getName] [list \
        [microns [expr {[$box xMin] - [$die xMin]}]] [microns [expr {[$box yMin] - [$die yMin]}]] \
        [microns [expr {[$box xMax] - [$die xMin]}]] [microns [expr {[$box yMax] - [$die yMin]}]]]
    }
  }
  if {![dict size $shapes]} {
    error "[$net getName] has no straps above $::env(MAX_ROUTING_LAYER)"
  }
  foreach layer [lsort [dict keys $shapes]] {
    puts $out "      LAYER $layer ;"
    foreach rect [dict get $shapes $layer] {
      puts $out "        RECT  $rect ;"
    }
  }
  puts $out "    END"
  puts $out "  END [$net getName]"
}
puts $out "  OBS"
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_signal} continue
  puts $out "    LAYER [$layer getName] ;"
  puts $out "     RECT  0 0 [microns [$die dx]] [microns [$die dy]] ;"
}
puts $out "  END"
puts $out "END $design"
puts $out "END LIBRARY"
close $out
