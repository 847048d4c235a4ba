source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/scan.tcl
source $::env(GRADE_FLOW_DIR)/regions.tcl
source $::env(FLOW_DIR)/macros.tcl
load_design synth

# outline and tracks
lassign [start_floorplan] core_left core_bottom core_right core_top
set core_height [expr {$core_top - $core_bottom}]
lassign [find_memories] hit_buffers tables banks

# hit buffer wall, then the list banks back to back
set wall_east [place_hit_buffer_wall $hit_buffers $core_left $core_bottom $core_height]
lassign [place_list_banks $banks $core_right $core_bottom $core_height] bank_west bank_bottom bank_top
lassign [macro_size [lindex $banks 0]] bank_width bank_height

# Scan flops are built anew under their own names, so the swap comes before
# the regions' groups are filled.
scan_swap

# one region a lane, the crossbar's second stage and the list writer
fill_lane_regions

# Lane columns run from the wall to bank 0's halo and pin face, in a north row
# (lanes 0 to 4) and a south row (5 to 9) on either side of the crossbar's
# middle row. The east column's lanes take the heights above and below the
# banks to the east edge, with their tables there, and a narrow column that
# reaches the middle row. Beside bank 0, over the banks' height, stands the
# list writer's band, where the lanes' records meet; with the writer inside
# the narrow columns, the tree's last levels crowded the routes there to 122%
# of capacity. Column widths are set so that the larger lane of each column,
# north or south, comes to the same density once tables, halos and pin faces
# are taken out.
set halo $::env(MACRO_HALO)
set table_face $::env(TABLE_FACE_DEPTH)
lassign [macro_size [lindex $tables 0]] table_width table_height
set lane_west $wall_east
set lane_east [expr {$bank_west - $::env(LANE_BANK_GAP)}]
set row_height [expr {($core_height - $::env(MIDDLE_ROW)) / 2}]
set table_taken [expr {($table_width + $halo) * ($table_height + $halo) + $table_face * $table_height}]
set needed {}
for {set column 0} {$column < 5} {incr column} {
  lappend needed [expr {max([group_area lane_$column], [group_area lane_[expr {$column + 5}]])}]
}
set taken [lrepeat 4 $table_taken]
lset taken 0 [expr {$table_taken + $halo * $row_height}]
set bank_free [expr {$core_top - $bank_top}]
set band_west [expr {$lane_east - $::env(LIST_BAND)}]
set east_free [expr {($core_right - $band_west) * $bank_free - $table_taken - $halo * ($table_height + $halo) \
  - (2 * $bank_width + 2 * $halo) * $halo}]
set density [expr {[tcl::mathop::+ {*}$needed] / \
  (($band_west - $lane_west) * $row_height - [tcl::mathop::+ {*}$taken] + $east_free)}]
set columns [list $lane_west]
foreach area [lrange $needed 0 3] column_taken $taken {
  lappend columns [expr {[lindex $columns end] + ($area / $density + $column_taken) / $row_height}]
}
lappend columns $band_west
set east_width [expr {$band_west - [lindex $columns 4]}]
puts [format "lanes: columns from x %s, rows %.2f um, %.3f of the free area at synthesis" \
  [join [lmap x $columns { format %.2f $x }] ", "] $row_height $density]
if {$east_width < $halo} {
  error [format "the east column is %.2f um wide, narrower than a halo" $east_width]
}

place_lane_tables $tables $columns $halo
draw_lane_regions $columns $row_height $lane_east $bank_bottom $bank_top

# A table has a third of a hit buffer's pins and stands inside its lane's
# region, so its pin face is narrower.
foreach inst [concat $hit_buffers $tables $banks] {
  pin_face $inst $halo [expr {$inst in $tables ? $table_face : $::env(PIN_FACE_DEPTH)}]
}

# Signal pins keep release 1.2's shapes, so that the slice takes the grade
# without a change.
set pins [open $::env(GRADE_PINS)]
set placed 0
while {[gets $pins line] >= 0} {
  if {[string match "#*" $line]} continue
  lassign [split $line \t] name direction layer x1 y1 x2 y2
  place_pin $name $layer $x1 $y1 $x2 $y2
  incr placed
}
close $pins
check_all_pins_placed
puts "pins: $placed placed as in release 1.2"

finish_floorplan $halo
