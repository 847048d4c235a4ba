source [file join [file dirname [info script]] ../scripts/read_def.tcl]
read_placed_def $::env(IMAGE_DEF)
set block [ord::get_db_block]

# placed cells and signal nets for the unit picture
set table [open $::env(IMAGE_CELLS) w]
set die [$block getDieArea]
puts $table [join [list die [$die xMin] [$die yMin] [$die xMax] [$die yMax] [$block getDbUnitsPerMicron]] \t]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type in {CORE_SPACER CORE_WELLTAP}} continue
  set box [$inst getBBox]
  puts $table [join [list cell [$inst getName] [$master getName] $type \
    [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \t]
}
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type in {POWER GROUND}} continue
  puts $table [join [list net [$net getName] $type {*}[lmap iterm [$net getITerms] {[$iterm getInst] getName}]] \t]
}
close $table

# routed picture, without the supply straps that would cover the signal routing
save_image -width 480 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} $::env(IMAGE_ROUTED)
