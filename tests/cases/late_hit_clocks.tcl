source [file dirname [info script]]/../../scripts/read_def.tcl
source [file dirname [info script]]/../../scripts/port_registers.tcl
read_placed_def $::env(CASE_DEF)
set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set stages 2

# A chain of buffers in front of the clock pin of every register that takes a
# hit input, each buffer on its register's place.
set changes [open $::env(CASE_DIR)/buffers.tsv w]
puts $changes [join {register pin net buffers nets} \t]
set count 0
dict for {name ports} [dict get [port_registers $block] roads_hits registers] {
  if {[lsearch -glob [dict keys $ports] hit_*] < 0} continue
  set inst [$block findInst $name]
  set pin [clock_mterm [$inst getMaster]]
  set clock [$inst findITerm $pin]
  set leaf [$clock getNet]
  set driven $leaf
  set buffers {}
  set nets {}
  for {set stage 0} {$stage < $stages} {incr stage} {
    set cell [odb::dbInst_create $block $buffer case_hit_clock_${count}_$stage]
    $cell setLocation {*}[$inst getLocation]
    $cell setPlacementStatus PLACED
    set net [odb::dbNet_create $block case_hit_clock_net_${count}_$stage]
    $net setSigType CLOCK
    [$cell findITerm A] connect $driven
    [$cell findITerm Y] connect $net
    lappend buffers [$cell getName]
    lappend nets [$net getName]
    set driven $net
  }
  $clock disconnect
  $clock connect $driven
  puts $changes [join [list $name $pin [$leaf getName] [join $buffers ,] [join $nets ,]] \t]
  incr count
}
close $changes
if {$count == 0} {
  error "late_hit_clocks: no register takes a hit input"
}
puts "late_hit_clocks: $stages buffers in front of each of $count hit registers' clock pins"

file mkdir $::env(CASE_DIR)/final
write_def $::env(CASE_DIR)/final/hsel.def
