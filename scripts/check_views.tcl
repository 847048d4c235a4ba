set corner $::env(CHECK_CORNER)
set out $::env(CHECK_OUT)

# The worst setup or hold check of a port, for one data edge or for both, as
# its slack, the arrival at its endpoint and, for an input, the early clock
# arrival at the capturing register, read from the report.
proc worst_check {object direction delay edge} {
  set end [expr {$direction eq "output" ? "to" : "from"}]
  set option [expr {$edge eq "both" ? "-$end" : "-${edge}_$end"}]
  sta::redirect_string_begin
  report_checks $option $object -path_delay $delay -format end -digits 6
  set text [sta::redirect_string_end]
  if {[string match "*No paths found.*" $text]} {
    return {INF - -}
  }
  if {![regexp -line {^(\S+) \(\S+\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)$} $text \
          -> endpoint required actual slack]} {
    error "report of [get_full_name $object] not understood: $text"
  }
  set capture -
  if {$direction ne "output"} {
    set clock_pin [get_pins -quiet [file dirname $endpoint]/CLK]
    if {[llength $clock_pin] == 1} {
      set capture [get_property $clock_pin arrival_min_rise]
    }
  }
  return [list $slack $actual $capture]
}

# The registers whose clock pin no rising clock edge reaches under the
# constraints as read, which leaves them untimed. Spare registers tied off the
# clock are counted apart.
proc write_untimed_registers {file} {
  set table [open $file w]
  puts $table "register\tclock_pin"
  set clocked 0
  set spares 0
  set untimed 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e20} {
      incr clocked
      continue
    }
    set register [get_full_name [$pin instance]]
    if {[string match spare_* $register]} {
      incr spares
      continue
    }
    puts $table "$register\t[get_full_name $pin]"
    incr untimed
  }
  close $table
  puts "registers: $clocked clocked, $untimed untimed, $spares spares off the clock"
}

# one row a port, with three columns for each check and data edge
proc write_port_slacks {file edges} {
  set table [open $file w]
  set header {port direction}
  foreach side {setup hold} {
    foreach edge $edges {
      lappend header ${side}_$edge
    }
  }
  puts $table [join $header "\t"]
  foreach port [lsort -dictionary -index 0 [lmap port [get_ports *] { list [get_full_name $port] $port }]] {
    lassign $port name object
    set direction [get_property $object direction]
    set row [list $name $direction]
    foreach delay {max min} {
      foreach edge $edges {
        lappend row {*}[worst_check $object $direction $delay $edge]
      }
    }
    puts $table [join $row "\t"]
  }
  close $table
}

if {$::env(CHECK_STEP) eq "flat"} {
  source [file dirname [info script]]/read_layout.tcl
  read_layout $corner $::env(CHECK_DEF) $::env(CHECK_SPEF) $::env(CHECK_SDC)
  # a load set after the parasitics is timed wrongly until they are read again
  read_spef $::env(CHECK_SPEF)
  write_sdc -no_timestamp -digits 6 $out.sdc
  write_port_slacks $out.tsv both

  # A port's budget counts from a register inside the block, whose clock
  # buffers the flat run shares with the registers behind the port. A model
  # of the block cannot share them, so the ports are timed again without
  # that credit for the comparison.
  if {![info exists ::sta_crpr_enabled]} {
    error "the timer has no switch for clock reconvergence pessimism removal"
  }
  set ::sta_crpr_enabled 0
  write_port_slacks ${out}_no_crpr.tsv {rise fall}

  # clock arrival at each reference register, early and late
  set source [open $out.sdc]
  set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} [read $source]]]
  close $source
  set table [open ${out}_references.tsv w]
  foreach reference $references {
    regexp {\{([^\}]+)\}} $reference -> name
    set pin [get_pins $name]
    puts $table [join [list $name [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]] "\t"]
  }
  close $table
} elseif {$::env(CHECK_STEP) eq "sdc"} {
  source [file dirname [info script]]/read_layout.tcl
  read_layout $corner $::env(CHECK_DEF)
  if {[info commands at_mean_arrival] ne "" || [info commands mean_clock_arrival] ne ""} {
    error "the port budget helper is loaded before the constraints are read"
  }
  # A shipped file must stand alone, so whatever it sources is refused.
  proc source {args} {
    error "the constraints source [lindex $args end]"
  }
  read_sdc $::env(CHECK_SDC)
  write_sdc -no_timestamp -digits 6 $out.sdc
  set_propagated_clock [all_clocks]
  write_untimed_registers ${out}_untimed.tsv
} elseif {$::env(CHECK_STEP) eq "wrapper"} {
  read_liberty $::env(CHECK_CELLS)
  read_liberty $::env(CHECK_LIBERTY)
  read_verilog $::env(CHECK_WRAPPER).v
  link_design $::env(CHECK_TOP)
  read_sdc $::env(CHECK_WRAPPER).sdc
  write_port_slacks $out.tsv {rise fall}
} else {
  error "unknown step $::env(CHECK_STEP)"
}
