proc microns {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }

# die, core and tracks; the core's edges in um
proc start_floorplan {} {
  initialize_floorplan -site asap7sc7p5t -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA)
  source $::platform/openRoad/make_tracks.tcl
  set core [[ord::get_db_block] getCoreArea]
  set die [[ord::get_db_block] getDieArea]
  puts [format "outline: core %.3f x %.3f um, die %.3f x %.3f um, %.1f um2" [microns [$core dx]] [microns [$core dy]] \
    [microns [$die dx]] [microns [$die dy]] [expr {[microns [$die dx]] * [microns [$die dy]]}]]
  list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]
}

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

# hit buffers, tables and banks
proc find_memories {} {
  set hit_buffers [instances_of fakeregfile_128x64]
  set tables [instances_of fakeram7_256x32]
  set banks [instances_of fakeram_256x128]
  if {[llength $hit_buffers] != 8 || [llength $banks] != 2 || [llength $tables] != 10} {
    error "unexpected memories: [llength $hit_buffers] hit buffers, [llength $tables] tables, [llength $banks] banks"
  }
  list $hit_buffers $tables $banks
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

# Pin faces get soft blockages: placement keeps its logic out, and the repair
# steps may still put the input hold buffers there.
proc pin_face {inst halo depth} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set box [$inst getBBox]
  set left [microns [$box xMin]]
  set right [microns [$box xMax]]
  set pins_east [expr {[$inst getOrient] in {MY R180}}]
  if {$pins_east} {
    set face_left [expr {$right + $halo}]
    set face_right [expr {$face_left + $depth}]
  } else {
    set face_right [expr {$left - $halo}]
    set face_left [expr {$face_right - $depth}]
  }
  set blockage [odb::dbBlockage_create $block \
    [expr {round($face_left * $dbu)}] [$box yMin] [expr {round($face_right * $dbu)}] [$box yMax]]
  $blockage setSoft
}

# a signal pin of one shape, in place of any it had
proc place_pin {name layer x1 y1 x2 y2} {
  set port [[ord::get_db_block] findBTerm $name]
  if {$port eq "NULL"} {
    error "the netlist has no port $name"
  }
  foreach old [$port getBPins] {
    odb::dbBPin_destroy $old
  }
  set pin [odb::dbBPin_create $port]
  odb::dbBox_create $pin [[ord::get_db_tech] findLayer $layer] $x1 $y1 $x2 $y2
  $pin setPlacementStatus PLACED
}

proc check_all_pins_placed {} {
  foreach port [[ord::get_db_block] getBTerms] {
    if {[$port getSigType] eq "SIGNAL" && [llength [$port getBPins]] == 0} {
      error "pin [$port getName] has no place"
    }
  }
}

# hit buffer wall: two columns of four with their pins facing the channel
proc place_hit_buffer_wall {hit_buffers core_left core_bottom core_height} {
  lassign [macro_size [lindex $hit_buffers 0]] buffer_width buffer_height
  set wall_west [expr {$core_left + $::env(WEST_STRIP)}]
  set wall_east_column [expr {$wall_west + $buffer_width + $::env(BUFFER_CHANNEL)}]
  set wall_bottom [expr {$core_bottom + ($core_height - 4 * $buffer_height) / 2}]
  foreach inst $hit_buffers index {0 1 2 3 4 5 6 7} {
    set y [expr {$wall_bottom + ($index % 4) * $buffer_height}]
    if {$index < 4} {
      place_memory $inst $wall_west $y MY east
    } else {
      place_memory $inst $wall_east_column $y R0
    }
  }
  expr {$wall_east_column + $buffer_width}
}

# list banks back to back, bank 0 facing the lanes and bank 1 the fitter port
proc place_list_banks {banks core_right core_bottom core_height} {
  lassign [macro_size [lindex $banks 0]] bank_width bank_height
  set bank_west [expr {$core_right - $::env(FITTER_STRIP) - 2 * $bank_width}]
  set bank_bottom [expr {$core_bottom + ($core_height - $bank_height) / 2}]
  place_memory [lindex $banks 0] $bank_west $bank_bottom R0 west
  place_memory [lindex $banks 1] [expr {$bank_west + $bank_width}] $bank_bottom MY
  abut_memory [lindex $banks 1] [lindex $banks 0] MY
  list $bank_west $bank_bottom [expr {$bank_bottom + $bank_height}]
}

# Tables stand at the die edge, each at the side of its lane's column that the
# table's pins face away from. The first stands against the wall's halo, those
# of columns 1 and 2 abut back to back, and those of the east lanes stand at
# the east edge, a little inside it, since their pins are moved onto the
# nearest track.
proc place_lane_tables {tables columns halo} {
  set core [[ord::get_db_block] getCoreArea]
  set core_bottom [microns [$core yMin]]
  set core_top [microns [$core yMax]]
  set core_right [microns [$core xMax]]
  lassign [macro_size [lindex $tables 0]] table_width table_height
  set lane_west [lindex $columns 0]
  set track_margin 0.05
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
}

# rows around the macros, taps, the grid, and the floorplan's database
proc finish_floorplan {halo} {
  tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) -halo_width_x $halo -halo_width_y $halo
  source $::env(GRADE_FLOW_DIR)/pdn.tcl
  write_db $::results/floorplan/$::env(DESIGN_NAME).odb
  write_def $::results/floorplan/$::env(DESIGN_NAME).def
  report_design_area
  report_regions
}
