set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set lib_dir $platform/lib/NLDM
set memories $::env(MACRO_NAMES)

# corners, both unless the session is for one alone
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {ss ff}}]
define_corners {*}$corners
foreach corner $corners {
  set tag [string toupper $corner]
  foreach vt {LVT RVT SLVT} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  # the memories have one typical view, which serves both corners
  foreach memory $memories {
    read_liberty -corner $corner $lib_dir/$memory.lib
  }
}

# loads a stage's database, or the netlist for the first layout stage
proc load_design {stage {sdc_file ""}} {
  global platform results memories
  if {$stage eq "synth"} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
      read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach memory $memories {
      read_lef $platform/lef/$memory.lef
    }
    read_verilog $results/synth/$::env(DESIGN_NAME).v
    link_design $::env(DESIGN_NAME)
  } elseif {[string match *.odb $stage]} {
    read_db $stage
  } else {
    read_db $results/$stage/$::env(DESIGN_NAME).odb
  }

  # wires
  source $platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3

  read_constraints $sdc_file
}

# The layout leaves scan_en and test_mode free, so that shift paths and the
# scan enable tree are timed and repaired too. Sign-off holds each mode.
# Shift mode also times the reset pins as inputs of their clocks, so their
# removal checks at the synchronizers are repaired here as well.
proc read_constraints {{sdc_file ""}} {
  if {$sdc_file eq ""} {
    set sdc_file $::env(SDC_FILE)
  }
  read_sdc $sdc_file
  unset_case_analysis [get_ports {scan_en test_mode}]
  unset_path_exceptions -hold -from [get_ports {rst_n ctrl_rst_n}]
  set_input_delay {*}[at_mean_arrival clk_core] -min 0 [get_ports rst_n]
  set_input_delay {*}[at_mean_arrival clk_ctrl] -min 0 [get_ports ctrl_rst_n]
}

# cells and their places
proc find_master {name} {
  foreach lib [[ord::get_db] getLibs] {
    set master [$lib findMaster $name]
    if {$master ne "NULL"} {
      return $master
    }
  }
  error "no cell $name"
}

proc center {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc cell_state {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}

proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFLQN* DHL* DLL*}

# threshold mix of the logic cells, for the SLVT ceiling
proc report_vt_mix {file} {
  set counts {L 0 R 0 SL 0}
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
      dict incr counts $vt
      incr total
    }
  }
  set out [open $file w]
  dict for {vt count} $counts {
    puts $out [format "%-3s %7d %5.1f%%" $vt $count [expr {100.0 * $count / $total}]]
  }
  puts $out [format "all %7d" $total]
  close $out
}
