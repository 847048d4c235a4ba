source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/scan.tcl
source $::env(GRADE_FLOW_DIR)/regions.tcl
load_design synth

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }

initialize_floorplan -site asap7sc7p5t -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA)
source $platform/openRoad/make_tracks.tcl

# core box
set core_box [$block getCoreArea]
set core_left [microns [$core_box xMin]]
set core_bottom [microns [$core_box yMin]]
set core_right [microns [$core_box xMax]]
set core_top [microns [$core_box yMax]]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
set core_middle [expr {$core_bottom + $core_height / 2}]
puts [format "outline: core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height \
  [microns [[$block getDieArea] dx]] [microns [[$block getDieArea] dy]]]

# macros by kind, in index order
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }]
}
set hit_buffers [instances_of fakeregfile_128x64]
set tables [instances_of fakeram7_256x32]
set banks [instances_of fakeram_256x128]
if {[llength $hit_buffers] != 8 || [llength $banks] != 2 || [llength $tables] != 10} {
  error "unexpected memories: [llength $hit_buffers] hit buffers, [llength $tables] tables, [llength $banks] banks"
}

# Every memory is set with its pins on M4 tracks and the nearest M5 track 4 nm
# outside its pin edge, as in the 1.05 GHz floorplan, which found 1,110 router
# violations at hit buffer pins placed the other way. A memory that stands
# against a port strip takes the next track on the side away from it, since
# the nearest track can leave the strip a few nm short of its 14 um.
proc place_memory {inst x y orientation {track_side nearest}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tech [ord::get_db_tech]
  lassign [[$block findTrackGrid [$tech findLayer M5]] getGridPatternX 0] x_origin count x_step
  lassign [[$block findTrackGrid [$tech findLayer M4]] getGridPatternY 0] y_origin count y_step
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact -allow_overlap

  set box [$inst getBBox]
  set pins_east [expr {$orientation in {MY R180}}]
  set edge [expr {$pins_east ? [$box xMax] : [$box xMin]}]
  set outside [expr {round(0.004 * $dbu) * ($pins_east ? 1 : -1)}]
  set steps [expr {($edge + $outside - $x_origin) / double($x_step)}]
  switch $track_side {
    east { set steps [expr {ceil($steps)}] }
    west { set steps [expr {floor($steps)}] }
    default { set steps [expr {round($steps)}] }
  }
  set track [expr {$x_origin + $x_step * int($steps)}]
  set dx [expr {$track - $outside - $edge}]

  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set pin_y [expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2}]
      break
    }
  }
  set dy [expr {$y_origin + $y_step * round(($pin_y - $y_origin) / double($y_step)) - $pin_y}]
  set core [$block getCoreArea]
  if {[$box yMax] + $dy > [$core yMax]} {
    set dy [expr {$dy - $y_step}]
  } elseif {[$box yMin] + $dy < [$core yMin]} {
    set dy [expr {$dy + $y_step}]
  }
  $inst setPlacementStatus PLACED
  place_macro -macro_name [$inst getName] -orientation $orientation -exact \
    -location [list [expr {([$box xMin] + $dx) / double($dbu)}] [expr {([$box yMin] + $dy) / double($dbu)}]]
  $inst setPlacementStatus FIRM
}

# Two memories side by side abut exactly, since an 8 nm gap between their
# obstructions breaks the metal spacing rule.
proc abut_memory {inst neighbour orientation} {
  set box [$neighbour getBBox]
  $inst setPlacementStatus PLACED
  place_macro -macro_name [$inst getName] -orientation $orientation -exact \
    -location [list [microns [$box xMax]] [microns [$box yMin]]]
  $inst setPlacementStatus FIRM
}

proc macro_size {inst} {
  set master [$inst getMaster]
  list [microns [$master getWidth]] [microns [$master getHeight]]
}

# hit buffer wall: two columns of four with their pins facing the channel
lassign [macro_size [lindex $hit_buffers 0]] buffer_width buffer_height
set wall_west [expr {$core_left + $::env(WEST_STRIP)}]
set wall_east_column [expr {$wall_west + $buffer_width + $::env(BUFFER_CHANNEL)}]
set wall_east [expr {$wall_east_column + $buffer_width}]
set wall_bottom [expr {$core_bottom + ($core_height - 4 * $buffer_height) / 2}]
foreach inst $hit_buffers index {0 1 2 3 4 5 6 7} {
  set y [expr {$wall_bottom + ($index % 4) * $buffer_height}]
  if {$index < 4} {
    place_memory $inst $wall_west $y MY east
  } else {
    place_memory $inst $wall_east_column $y R0
  }
}

# list banks back to back, bank 0 facing the lanes and bank 1 the fitter port
lassign [macro_size [lindex $banks 0]] bank_width bank_height
set bank_west [expr {$core_right - $::env(FITTER_STRIP) - 2 * $bank_width}]
set bank_east [expr {$core_right - $::env(FITTER_STRIP)}]
set bank_bottom [expr {$core_bottom + ($core_height - $bank_height) / 2}]
set bank_top [expr {$bank_bottom + $bank_height}]
place_memory [lindex $banks 0] $bank_west $bank_bottom R0 west
place_memory [lindex $banks 1] [expr {$bank_west + $bank_width}] $bank_bottom MY
abut_memory [lindex $banks 1] [lindex $banks 0] MY

# Scan flops are built anew under their own names, so the swap comes before
# the regions' groups are filled.
scan_swap

# One region a lane and one for the crossbar's second stage, filled before
# their boxes are drawn, so that the columns are sized from the cells.
for {set lane 0} {$lane < 10} {incr lane} {
  unit_region lane_$lane {}
}
unit_region crossbar {}
unit_region list_writer {}
fill_groups
foreach group [unit_groups] {
  grow_group [$group getName]
}
join_merge_tree {u_list_store.write_record*} list_writer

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

# Tables stand at the die edge, each at the side of its region that the
# table's pins face away from. The first stands against the wall's halo, those
# of columns 1 and 2 abut back to back, and those of the east lanes stand at
# the east edge, a little inside it, since their pins are moved onto the
# nearest track.
set track_margin 0.05
set north_bottom [expr {$core_top - $row_height}]
set south_top [expr {$core_bottom + $row_height}]
foreach inst $tables lane {0 1 2 3 4 5 6 7 8 9} {
  set column [expr {$lane % 5}]
  set north [expr {$lane < 5}]
  set y [expr {$north ? $core_top - $table_height : $core_bottom}]
  set pins_east [expr {$north ? "MY" : "R180"}]
  set pins_west [expr {$north ? "R0" : "MX"}]
  switch $column {
    0 { place_memory $inst [expr {$lane_west + $halo}] $y $pins_east }
    1 - 3 { place_memory $inst [expr {[lindex $columns [expr {$column + 1}]] - $table_width}] $y $pins_west }
    2 { abut_memory $inst [lindex $tables [expr {$lane - 1}]] $pins_east }
    4 { place_memory $inst [expr {$core_right - $table_width - $track_margin}] $y $pins_west }
  }
}

# region boxes
for {set lane 0} {$lane < 10} {incr lane} {
  set column [expr {$lane % 5}]
  set x_west [lindex $columns $column]
  set x_east [lindex $columns [expr {$column + 1}]]
  if {$lane < 5} {
    set boxes [list [list $x_west $north_bottom $x_east $core_top]]
    if {$column == 4} {
      lappend boxes [list $x_east $bank_top $core_right $core_top]
    }
  } else {
    set boxes [list [list $x_west $core_bottom $x_east $south_top]]
    if {$column == 4} {
      lappend boxes [list $x_east $core_bottom $core_right $bank_bottom]
    }
  }
  region_boxes lane_$lane $boxes
}
region_boxes crossbar [list [list $lane_west $south_top $band_west $north_bottom]]
region_boxes list_writer [list [list $band_west $bank_bottom $lane_east $bank_top]]

# Pin faces get soft blockages: placement keeps its logic out, and the repair
# steps may still put the input hold buffers there. A table has a third of a
# hit buffer's pins and stands inside its lane's region, so its face is
# narrower.
foreach inst [concat $hit_buffers $tables $banks] {
  set face_depth [expr {$inst in $tables ? $table_face : $::env(PIN_FACE_DEPTH)}]
  set box [$inst getBBox]
  set left [microns [$box xMin]]
  set right [microns [$box xMax]]
  set pins_east [expr {[$inst getOrient] in {MY R180}}]
  if {$pins_east} {
    set face_left [expr {$right + $halo}]
    set face_right [expr {$face_left + $face_depth}]
  } else {
    set face_right [expr {$left - $halo}]
    set face_left [expr {$face_right - $face_depth}]
  }
  set blockage [odb::dbBlockage_create $block \
    [expr {round($face_left * $dbu)}] [$box yMin] [expr {round($face_right * $dbu)}] [$box yMax]]
  $blockage setSoft
}

# Signal pins keep release 1.2's shapes, so that the slice takes the grade
# without a change.
set pins [open $::env(GRADE_PINS)]
set placed 0
while {[gets $pins line] >= 0} {
  if {[string match "#*" $line]} continue
  lassign [split $line \t] name direction layer x1 y1 x2 y2
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "release 1.2 has pin $name, which the netlist lacks"
  }
  foreach old [$port getBPins] {
    odb::dbBPin_destroy $old
  }
  set pin [odb::dbBPin_create $port]
  odb::dbBox_create $pin [[ord::get_db_tech] findLayer $layer] $x1 $y1 $x2 $y2
  $pin setPlacementStatus PLACED
  incr placed
}
close $pins
foreach port [$block getBTerms] {
  if {[$port getSigType] eq "SIGNAL" && [llength [$port getBPins]] == 0} {
    error "pin [$port getName] has no place in release 1.2"
  }
}
puts "pins: $placed placed as in release 1.2"

# rows around the macros and taps
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) -halo_width_x $halo -halo_width_y $halo

source $::env(GRADE_FLOW_DIR)/pdn.tcl

write_db $results/floorplan/$::env(DESIGN_NAME).odb
write_def $results/floorplan/$::env(DESIGN_NAME).def
report_design_area
report_regions
