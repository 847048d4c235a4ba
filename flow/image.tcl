source [file join [file dirname [info script]] ../scripts/read_def.tcl]
read_placed_def $::env(IMAGE_DEF)

# The supply straps would hide the cells, so this session drops them before
# the picture. Nothing is written back.
foreach net [[ord::get_db_block] getNets] {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
}
set height [expr {[[[ord::get_db_block] getBBox] getDY] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
save_image -resolution [expr {$height / 900}] $::env(IMAGE_FILE)
