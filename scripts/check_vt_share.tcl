source [file join [file dirname [info script]] read_def.tcl]
read_placed_def $::env(CHECK_DEF)

# logic cells by threshold, without fill, decap and taps
set counts {L 0 R 0 SL 0}
set unknown {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} continue
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    dict incr counts $vt
  } else {
    lappend unknown [$master getName]
  }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
if {[llength $unknown] || $total == 0} {
  puts "MISS: $total cells, [llength $unknown] of no known threshold ([lrange [lsort -unique $unknown] 0 4])"
  exit 1
}

set limit 35.0
dict for {vt count} $counts {
  puts [format "%-3s %7d %5.1f%%" $vt $count [expr {100.0 * $count / $total}]]
}
puts [format "all %7d" $total]
set share [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "FIGURE slvt_share_pct %.2f" $share]
if {$share > $limit} {
  puts [format "MISS: SLVT share %.2f%% over %.0f%%" $share $limit]
  exit 1
}
puts [format "SLVT share %.2f%% within %.0f%%" $share $limit]
