set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory $::env(MACRO_NAMES) {
  read_lef $platform/lef/$memory.lef
}
read_def $::env(IMAGE_DEF)

# The supply straps would hide the cells, so this session drops them before
# the picture. Nothing is written back.
foreach net [[ord::get_db_block] getNets] {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
}
set height [expr {[[[ord::get_db_block] getBBox] getDY] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
save_image -resolution [expr {$height / 900}] $::env(IMAGE_FILE)
