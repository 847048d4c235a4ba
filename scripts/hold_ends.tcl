# Hold slack of the worst ends at one corner, timed as the flow times its final
# stage: both corners loaded, the stage's parasitics read into each, and the
# constraints that the stage wrote. Ends listed in HOLD_ENDS are timed too,
# whatever their slack.
source $::env(FLOW_DIR)/setup.tcl
set corner $::env(HOLD_CORNER)
set count [expr {[info exists ::env(HOLD_COUNT)] ? $::env(HOLD_COUNT) : 200}]

read_db $::env(HOLD_ODB)
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]
foreach loaded $corners {
  read_spef -corner $loaded $::env(HOLD_SPEF)
}

proc end_row {path} {
  set pin [get_property $path endpoint]
  set start [get_property $path startpoint]
  format "%s\t%.4f\t%s" [get_full_name $pin] [get_property $path slack] [get_full_name $start]
}

set out [open $::env(HOLD_OUT) w]
puts $out "end\tslack_ps\tstart"
set written {}
foreach path [find_timing_paths -path_delay min -corner $corner -sort_by_slack \
                -group_path_count $count -endpoint_path_count 1] {
  set row [end_row $path]
  dict set written [lindex [split $row \t] 0] $row
}

# listed ends, worst path of each
if {[info exists ::env(HOLD_ENDS)] && $::env(HOLD_ENDS) ne ""} {
  set source [open $::env(HOLD_ENDS)]
  foreach name [split [string trim [read $source]] "\n"] {
    if {[dict exists $written $name]} continue
    set pins [get_pins -quiet $name]
    if {![llength $pins]} {
      set pins [get_ports -quiet $name]
    }
    if {![llength $pins]} {
      error "end $name is not in the design"
    }
    set paths [find_timing_paths -path_delay min -corner $corner -to $pins -sort_by_slack \
                 -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
      error "end $name has no hold path at corner $corner"
    }
    dict set written $name [end_row [lindex $paths 0]]
  }
  close $source
}
foreach row [dict values $written] {
  puts $out $row
}
close $out
