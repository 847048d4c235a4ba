source [file dirname [info script]]/../../scripts/read_def.tcl
read_placed_def $::env(CASE_FINAL).def
set block [ord::get_db_block]

set used_flop spare_regs_dffhqn_0
set unused_flop spare_regs_dffhqn_1
set ungated_sink {u_regs.enable$_SDFFE_PP0P_}
set gated_sink {lanes\[0\].u_lane.addend_8\[0\]$_DFF_P_}

proc clock_iterm {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "spare_clock_cases: no instance $name"
  }
  $inst findITerm CLK
}

proc join_clock {flop sink} {
  set iterm [clock_iterm $flop]
  set net [[clock_iterm $sink] getNet]
  $iterm disconnect
  $iterm connect $net
  puts "spare_clock_cases: $flop/CLK on [$net getName]"
}

# a layout folder of the case: its DEF, the parasitics of the database and the list
proc write_case {case def_file} {
  set folder $::env(CASE_DIR)/$case
  file delete -force $folder
  file mkdir $folder/final $folder/metal
  if {$def_file eq ""} {
    write_def $folder/final/hsel.def
  } else {
    file link -symbolic $folder/final/hsel.def [file normalize $def_file]
  }
  file link -symbolic $folder/final/hsel.spef [file normalize $::env(CASE_FINAL).spef]
  file copy $::env(CASE_USED) $folder/metal/spares_used.tsv
}

# used flop still tied low: the database as it is
write_case spare_tied $::env(CASE_FINAL).def

# used flop on a leaf behind a lane's clock gate
join_clock $used_flop $gated_sink
write_case spare_gated ""

# used flop on an ungated leaf, as a fix would join it
join_clock $used_flop $ungated_sink
write_case spare_joined ""

# and an unused flop on the same leaf
join_clock $unused_flop $ungated_sink
write_case spare_unused_clocked ""
