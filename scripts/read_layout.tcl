source [file join [file dirname [info script]] read_def.tcl]
# one corner a session, as sign-off times it
proc read_layout {corner def_file {spef_file ""} {sdc_file ""}} {
  set platform $::env(PLATFORM_DIR)
  set lib_dir $platform/lib/NLDM
  set tag [string toupper $corner]
  # the kit's Liberty puts timing groups on output pins, a warning each
  suppress_message STA 1212
  foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  foreach memory $::env(MACRO_NAMES) {
    read_liberty $lib_dir/$memory.lib
  }

  read_placed_def $def_file

  if {$spef_file ne ""} {
    read_spef $spef_file
  }
  if {$sdc_file ne ""} {
    set ::clock_tree_built 1
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]
  }
}

