# the kit's and the memories' abstracts, then one DEF
proc read_placed_def {def_file} {
  set platform $::env(PLATFORM_DIR)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach memory $::env(MACRO_NAMES) {
    read_lef $platform/lef/$memory.lef
  }
  read_def $def_file
}
