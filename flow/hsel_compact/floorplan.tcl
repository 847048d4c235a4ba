source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/macros.tcl
load_design synth
lassign [start_floorplan] core_left core_bottom core_right core_top

# regions, filled from the netlist with the scan flops in place
source $::env(FLOW_DIR)/scan.tcl
source $::env(GRADE_FLOW_DIR)/regions.tcl
scan_swap
fill_lane_regions

# memories: the wall and the banks as on the grade
set core_height [expr {$core_top - $core_bottom}]
lassign [find_memories] hit_buffers tables banks
set wall_east [place_hit_buffer_wall $hit_buffers $core_left $core_bottom $core_height]
lassign [place_list_banks $banks $core_right $core_bottom $core_height] bank_west bank_bottom bank_top

# Lane columns
# The 15.6 um that the die gives up all come out of the lane columns, since
# the wall, the banks and the strips are as narrow as the grade left them.
# Columns 0 to 3 are sized so that the larger lane of each, north or south,
# comes to one density of its free sites. Lanes 4 and 9 hold the room above
# and below the banks, and their column to the middle row is only as wide as
# that room leaves them short, and never narrower than a halo.
set halo $::env(MACRO_HALO)
set table_face $::env(TABLE_FACE_DEPTH)
lassign [macro_size [lindex $tables 0]] table_width table_height
lassign [macro_size [lindex $banks 0]] bank_width bank_height
set lane_west $wall_east
set lane_east [expr {$bank_west - $::env(LANE_BANK_GAP)}]
set band_west [expr {$lane_east - $::env(LIST_BAND)}]
set row_height [expr {($core_height - $::env(MIDDLE_ROW)) / 2}]

# A lane grows by 3 to 6% from synthesis to placement, and not evenly, so the
# columns take each lane's cell area at the first placement on this core.
set areas [open $::env(LANE_AREAS)]
set placed_area {}
foreach line [split [read $areas] \n] {
  if {[regexp {^(\d+)\t([0-9.]+)$} $line -> lane area]} {
    dict set placed_area $lane $area
  }
}
close $areas
set lane_area {}
for {set lane 0} {$lane < 5} {incr lane} {
  lappend lane_area [expr {max([dict get $placed_area $lane], [dict get $placed_area [expr {$lane + 5}]])}]
}
set table_sites [expr {($table_width + $halo) * ($table_height + $halo) + $table_face * $table_height}]
set column_taken [list [expr {$table_sites + $halo * $row_height}] $table_sites $table_sites $table_sites]
set track_margin 0.05
set room_height [expr {$core_top - $bank_top}]
set bank_room [expr {($core_right - $band_west) * $room_height \
  - ($table_width + $track_margin + $halo + $table_face) * $room_height - (2 * $bank_width + 2 * $halo) * $halo}]

set span [expr {$band_west - $lane_west}]
set density [expr {[tcl::mathop::+ {*}$lane_area] / \
  ($span * $row_height - [tcl::mathop::+ {*}$column_taken] + $bank_room)}]
set east_column [expr {max($halo, ([lindex $lane_area 4] / $density - $bank_room) / $row_height)}]
set density [expr {[tcl::mathop::+ {*}[lrange $lane_area 0 3]] / \
  (($span - $east_column) * $row_height - [tcl::mathop::+ {*}$column_taken])}]
set columns [list $lane_west]
foreach area [lrange $lane_area 0 3] taken $column_taken {
  lappend columns [expr {[lindex $columns end] + ($area / $density + $taken) / $row_height}]
}
lappend columns $band_west
puts [format "lanes: columns from x %s, rows %.2f um, %.3f of the free sites as first placed, lanes 4 and 9 %.3f" \
  [join [lmap x $columns { format %.2f $x }] ", "] $row_height $density \
  [expr {[lindex $lane_area 4] / ($east_column * $row_height + $bank_room)}]]

place_lane_tables $tables $columns $halo
draw_lane_regions $columns $row_height $lane_east $bank_bottom $bank_top

# pin faces
# Bank 0's pins face the list writer's band, and a table's face stands inside
# its lane, so both are as deep as their pins' access needs.
foreach inst [concat $hit_buffers $tables $banks] {
  set depth $::env(PIN_FACE_DEPTH)
  if {$inst in $tables} {
    set depth $table_face
  } elseif {$inst eq [lindex $banks 0]} {
    set depth $::env(BANK_FACE_DEPTH)
  }
  pin_face $inst $halo $depth
}

# Pins
# West pins keep release 1.2's shapes, and east pins move with the east edge.
# South pins keep release 1.2's order. Those up to the end of the control
# port's group keep their places, and the scan pins beyond it close up on the
# shorter edge. Each moves by a whole number of both its layers' track
# pitches, so that it stays on its track.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reference [open $::env(GRADE_PINS)]
set reference_text [read $reference]
close $reference
if {![regexp {# die 0 0 (\d+) (\d+)} $reference_text -> reference_width reference_height]} {
  error "$::env(GRADE_PINS): no die line"
}
set width [[$block getDieArea] dx]
set east_shift [expr {$width - $reference_width}]

set pitch 1
foreach layer {M5 M7} {
  set step [lindex [[$block findTrackGrid [[ord::get_db_tech] findLayer $layer]] getGridPatternX 0] 2]
  set a $pitch
  set b $step
  while {$b} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  set pitch [expr {$pitch * $step / $a}]
}
set fixed_end [expr {round($::env(SOUTH_PINS_KEPT) * $dbu)}]
set south_last 0
foreach line [split $reference_text \n] {
  lassign [split $line \t] name direction layer x1 y1 x2 y2
  if {$line ne "" && ![string match "#*" $line] && $y1 == 0} {
    set south_last [expr {max($south_last, $x2)}]
  }
}
set south_end [expr {$south_last + $east_shift}]
set scale [expr {double($south_end - $fixed_end) / ($south_last - $fixed_end)}]

set placed 0
foreach line [split $reference_text \n] {
  if {$line eq "" || [string match "#*" $line]} continue
  lassign [split $line \t] name direction layer x1 y1 x2 y2
  if {$x2 == $reference_width} {
    incr x1 $east_shift
    incr x2 $east_shift
  } elseif {$y1 == 0 && $x1 > $fixed_end} {
    set move [expr {$pitch * round(($fixed_end + ($x1 - $fixed_end) * $scale - $x1) / double($pitch))}]
    incr x1 $move
    incr x2 $move
  }
  place_pin $name $layer $x1 $y1 $x2 $y2
  incr placed
}
check_all_pins_placed
puts "pins: $placed placed, east pins [format %.3f [microns $east_shift]] um, south pins beyond\
  [format %.2f [microns $fixed_end]] um by [format %.4f $scale]"

finish_floorplan $halo
