source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/scan.tcl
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
if {[llength $hit_buffers] != 8 || [llength $banks] != 2 || [llength $tables] < 4} {
  error "unexpected memories: [llength $hit_buffers] hit buffers, [llength $tables] tables, [llength $banks] banks"
}

# The hit buffers carry a pin every third M4 track on one edge. A column placed
# with the nearest M5 track inside that edge left 1,110 router violations at its
# pins, and its mirror image, with the track 4 nm outside the edge, none. Every
# memory is therefore set with its pins on M4 tracks and the nearest M5 track
# 4 nm outside its pin edge.
proc place_memory {inst x y orientation} {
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
  set track [expr {$x_origin + $x_step * round(($edge + $outside - $x_origin) / double($x_step))}]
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
    place_memory $inst $wall_west $y MY
  } else {
    place_memory $inst $wall_east_column $y R0
  }
}

# list banks back to back, bank 0 facing the lanes and bank 1 the fitter port
lassign [macro_size [lindex $banks 0]] bank_width bank_height
set bank_west [expr {$core_right - $::env(FITTER_STRIP) - 2 * $bank_width}]
set bank_bottom [expr {$core_bottom + ($core_height - $bank_height) / 2}]
place_memory [lindex $banks 0] $bank_west $bank_bottom R0
place_memory [lindex $banks 1] [expr {$bank_west + $bank_width}] $bank_bottom MY

# the second bank abuts the first exactly, since an 8 nm gap between their
# obstructions breaks the metal spacing rule
set first_bank [[lindex $banks 0] getBBox]
[lindex $banks 1] setPlacementStatus PLACED
place_macro -macro_name [[lindex $banks 1] getName] -orientation MY -exact \
  -location [list [microns [$first_bank xMax]] [microns [$first_bank yMin]]]
[lindex $banks 1] setPlacementStatus FIRM

# lane columns, north row first, each table at the die edge facing its lane
set halo $::env(MACRO_HALO)
lassign [macro_size [lindex $tables 0]] table_width table_height
set lane_west [expr {$wall_east + $halo}]
set lane_east [expr {$bank_west - $halo}]
set lanes [llength $tables]
set north_lanes [expr {($lanes + 1) / 2}]
set lane_width [expr {($lane_east - $lane_west) / $north_lanes}]
set lane_index 0
foreach inst $tables {
  set column [expr {$lane_index < $north_lanes ? $lane_index : $lane_index - $north_lanes}]
  set x [expr {$lane_west + $column * $lane_width}]
  if {$lane_index < $north_lanes} {
    place_memory $inst $x [expr {$core_top - $table_height}] MY
  } else {
    place_memory $inst $x $core_bottom R180
  }
  incr lane_index
}
puts [format "lanes: %d columns of %.2f um from x %.2f to %.2f" $north_lanes $lane_width $lane_west $lane_east]

# Pin faces get soft blockages: placement keeps its logic out, and the repair
# steps may still put the input hold buffers there.
set face_depth $::env(PIN_FACE_DEPTH)
foreach inst [concat $hit_buffers $tables $banks] {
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

# pins by edge
set die_right [microns [[$block getDieArea] xMax]]
set middle [expr {$die_right / 2}]
set_io_pin_constraint -pin_names {clk ctrl_phase rst_n} -region bottom:1-5
set_io_pin_constraint -pin_names [get_ports {road_* hit_*}] -region left:*
set_io_pin_constraint -pin_names [get_ports fit_*] -region right:*
set_io_pin_constraint -pin_names [get_ports {ctrl_rst_n axi_*}] -region bottom:6-$middle
set_io_pin_constraint -pin_names {scan_en test_mode} -region bottom:$middle-[expr {$die_right - 1}]

# each chain's scan pins at the foot of its slice, for stitching by location
set chains $::env(SCAN_CHAINS)
set slice_width [expr {$core_width / $chains}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set x [expr {$core_left + ($chain + 0.5) * $slice_width}]
  place_pin -pin_name "scan_in\[$chain\]" -layer M5 -location [list [expr {$x - 0.96}] 0] -force_to_die_boundary
  place_pin -pin_name "scan_out\[$chain\]" -layer M5 -location [list [expr {$x + 0.96}] 0] -force_to_die_boundary
}
place_pins -hor_layers $::env(PLACE_PINS_HOR_LAYERS) -ver_layers $::env(PLACE_PINS_VER_LAYERS)

# rows around the macros and taps
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) -halo_width_x $halo -halo_width_y $halo

scan_swap

source $::env(FLOW_DIR)/pdn.tcl

write_db $results/floorplan/$::env(DESIGN_NAME).odb
write_def $results/floorplan/$::env(DESIGN_NAME).def
report_design_area
