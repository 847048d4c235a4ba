# worst setup slack at SS by path class, each lane's classes on their own row

proc worst_path {args} {
  set paths [find_timing_paths -path_delay max -corner ss -group_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    return ""
  }
  set path [lindex $paths 0]
  list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]
}

proc registers_of {pattern} {
  get_cells -quiet -filter "is_sequential == true" $pattern
}

# Lane-internal paths leave out the loop and the table read, which have rows
# of their own; among the worst ends of the lane the first path that is
# neither is taken.
proc worst_lane_internal {lane_registers loop_registers} {
  set loop_names [lmap cell $loop_registers { get_full_name $cell }]
  foreach path [find_timing_paths -path_delay max -corner ss -from $lane_registers -to $lane_registers \
                  -group_path_count 400 -endpoint_path_count 1] {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set start_cell [regsub {/[^/]+$} $start ""]
    set end_cell [regsub {/[^/]+$} $end ""]
    if {[string match *u_table.u_macro* $start_cell]} continue
    if {$start_cell in $loop_names && $end_cell in $loop_names} continue
    return [list [get_property $path slack] $start $end]
  }
  return ""
}

proc report_path_classes {file lanes} {
  set rows {}
  for {set lane 0} {$lane < $lanes} {incr lane} {
    set prefix "lanes\\\[$lane\\\].u_lane"
    set loop [registers_of "$prefix.u_insert.*"]
    set lane_registers [registers_of "$prefix.*"]
    set table [get_cells "$prefix.u_table.u_macro"]
    lappend rows [list "lane $lane insertion loop" [worst_path -from $loop -to $loop]]
    lappend rows [list "lane $lane mean-timer compare" \
      [worst_path -from [registers_of "$prefix.max_drift*"] -to [registers_of "$prefix.near_partner*"]]]
    lappend rows [list "lane $lane table read" [worst_path -from $table -to $lane_registers]]
    lappend rows [list "lane $lane internal" [worst_lane_internal $lane_registers $loop]]
  }
  set crossbar [registers_of "u_crossbar.*"]
  set resets [get_ports {rst_n ctrl_rst_n}]
  set inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs] { get_full_name $port }] {^(rst_n|ctrl_rst_n|clk)$}]
  lappend rows [list "crossbar, into it" [worst_path -from [all_registers] -to $crossbar]]
  lappend rows [list "crossbar, out of it" [worst_path -from $crossbar]]
  lappend rows [list "list writer, lanes into it" [worst_path -to [registers_of "u_list_store.write_record*"]]]
  lappend rows [list "register read data" [worst_path -to [registers_of "u_regs.response_read_data*"]]]
  lappend rows [list "ports, inputs" [worst_path -from [get_ports $inputs]]]
  lappend rows [list "ports, outputs" [worst_path -from [all_registers] -to [all_outputs]]]
  lappend rows [list "reset pins, test mode free" [worst_path -from $resets]]
  foreach clock {clk_core clk_ctrl} {
    lappend rows [list "worst of $clock" [worst_path -path_group $clock]]
  }

  set out [open $file w]
  puts $out [format "%-30s %10s  %s" class "slack (ps)" "start -> end"]
  foreach row $rows {
    lassign $row name path
    if {$path eq ""} {
      puts $out [format "%-30s %10s" $name "no path"]
    } else {
      lassign $path slack start end
      puts $out [format "%-30s %10.1f  %s -> %s" $name $slack $start $end]
    }
  }
  close $out
}
