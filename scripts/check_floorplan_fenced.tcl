# The regions are released after placement, so the lane rows, the middle row
# and the list writer's band are read from the floorplan's DEF.
proc def_regions {path} {
  set def [open $path]
  set found [regexp {\nREGIONS \d+ ;(.*?)\nEND REGIONS} [read $def] -> text]
  close $def
  if {!$found} {
    error "$path: no regions"
  }
  set regions {}
  foreach statement [split $text ";"] {
    if {![regexp {^\s*-\s+(\S+)\s+([^+]*)} $statement -> name points]} continue
    set boxes {}
    foreach {x1 y1 x2 y2} [regexp -all -inline {\d+} $points] {
      lappend boxes [list $x1 $y1 $x2 $y2]
    }
    dict set regions $name $boxes
  }
  return $regions
}
set regions [def_regions $start_def]
proc region {name} {
  if {![dict exists $::regions $name]} {
    error "$::start_def: no region $name"
  }
  dict get $::regions $name
}
proc holding {boxes x y} {
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      return $box
    }
  }
  return ""
}
proc track_pitch {layer direction} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  lindex [$grid getGridPattern$direction 0] 2
}
set column_pitch [track_pitch M5 X]
set row_pitch [track_pitch M4 Y]
set north_lanes [expr {$::env(LANES) / 2}]
lassign [by_master fakeram_256x128] bank0 bank1
set bank_box [$bank0 getBBox]

# port strips, never narrower than the 14 um that their tap cells need
set strips [list west [expr {[tcl::mathfunc::min {*}$lefts] - [$core xMin]}] $::env(WEST_STRIP) \
  fitter [expr {[$core xMax] - [[$bank1 getBBox] xMax]}] $::env(FITTER_STRIP)]
foreach {name width setting} $strips {
  set least [expr {max(14, $setting)}]
  verdict [expr {[um $width] >= $least}] [format "%s strip %.2f um (at least %g)" $name [um $width] $least]
}

# middle row and lane rows
lassign [lindex [region crossbar] 0] - middle_bottom - middle_top
set row_ok [expr {abs([um [expr {$middle_top - $middle_bottom}]] - $::env(MIDDLE_ROW)) < [um $row_pitch] \
  && abs(($middle_bottom + $middle_top - [$core yMin] - [$core yMax]) / 2) < $row_pitch}]
for {set lane 0} {$lane < $::env(LANES)} {incr lane} {
  lassign [lindex [region lane_$lane] 0] x1 y1 x2 y2
  set want [expr {$lane < $north_lanes ? [list $middle_top [$core yMax]] : [list [$core yMin] $middle_bottom]}]
  if {[list $y1 $y2] ne $want} {
    set row_ok 0
    puts "  lane_$lane rows [um $y1] to [um $y2] um, expected [um [lindex $want 0]] to [um [lindex $want 1]]"
  }
}
verdict $row_ok [format "middle row %.2f um at the core's middle (%s), with a row of lanes on either side" \
  [um [expr {$middle_top - $middle_bottom}]] $::env(MIDDLE_ROW)]

# list writer's band along bank 0's pin face, over the banks' height
lassign [lindex [region list_writer] 0] band_west band_bottom band_east band_top
set band_ok [expr {abs([um [expr {$band_east - $band_west}]] - $::env(LIST_BAND)) < [um $column_pitch] \
  && abs([um [expr {[$bank_box xMin] - $band_east}]] - $::env(LANE_BANK_GAP)) < [um $column_pitch] \
  && abs($band_bottom - [$bank_box yMin]) < $row_pitch && abs($band_top - [$bank_box yMax]) < $row_pitch}]
verdict $band_ok [format "list writer's band %.2f um wide (%s), %.2f um west of bank 0 (%s), %.2f to %.2f um high against the bank's %.2f to %.2f um" \
  [um [expr {$band_east - $band_west}]] $::env(LIST_BAND) [um [expr {[$bank_box xMin] - $band_east}]] $::env(LANE_BANK_GAP) \
  [um $band_bottom] [um $band_top] [um [$bank_box yMin]] [um [$bank_box yMax]]]

# Each lane's table stands in its own region at the core edge of its row, with
# its back to the region's edge and its pins toward the lane's cells.
foreach inst $cells {
  if {![regexp {^lanes\[(\d+)\]\.u_lane\.} [string map {\\ ""} [$inst getName]] -> lane]} continue
  set box [$inst getBBox]
  set area [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
  if {![info exists lane_area($lane)]} {
    set lane_area($lane) 0.0
    set lane_moment($lane) 0.0
  }
  set lane_area($lane) [expr {$lane_area($lane) + $area}]
  set lane_moment($lane) [expr {$lane_moment($lane) + $area * ([$box xMin] + [$box xMax]) / 2}]
}
set tables [by_master fakeram7_256x32]
set seen {}
set misplaced 0
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
foreach inst $tables {
  set name [$inst getName]
  if {![regexp {^lanes\[(\d+)\]\.u_lane\.} [string map {\\ ""} $name] -> lane] || ![info exists lane_area($lane)]} {
    error "table $name belongs to no lane with cells"
  }
  lappend seen $lane
  set box [$inst getBBox]
  set side [pin_side $inst]
  set edge [expr {$lane < $north_lanes ? abs([$box yMax] - [$core yMax]) : abs([$box yMin] - [$core yMin])}]
  set center_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set lane_center [expr {$lane_moment($lane) / $lane_area($lane)}]
  set region_box [holding [region lane_$lane] $center_x [expr {([$box yMin] + [$box yMax]) / 2}]]
  set problems {}
  if {$edge >= $dbu} {
    lappend problems [format "%.2f um from the %s edge" [um $edge] [expr {$lane < $north_lanes ? "north" : "south"}]]
  }
  if {$region_box eq ""} {
    lappend problems "outside region lane_$lane"
  }
  if {$side ni {east west}} {
    lappend problems "pins $side"
  } else {
    set pins_x [expr {$side eq "east" ? [$box xMax] : [$box xMin]}]
    set back_x [expr {$side eq "east" ? [$box xMin] : [$box xMax]}]
    if {$region_box ne ""} {
      lassign $region_box x1 y1 x2 y2
      set region_back [expr {$side eq "east" ? $x1 : $x2}]
      if {$pins_x <= $x1 || $pins_x >= $x2 || abs($back_x - $region_back) > $halo} {
        lappend problems [format "pins %s at %.2f um, back %.2f um from the region's edge" $side [um $pins_x] \
          [um [expr {abs($back_x - $region_back)}]]]
      }
    }
    if {$side eq "east" ? $lane_center <= [$box xMax] : $lane_center >= [$box xMin]} {
      lappend problems [format "pins %s, the lane's cells centred at x %.2f um" $side [um $lane_center]]
    }
  }
  if {[llength $problems]} {
    puts "  $name [$inst getOrient]: [join $problems {, }]"
    incr misplaced
  }
}
set lanes [lsort -integer [array names lane_area]]
set every_lane [expr {[lsort -integer $seen] eq $lanes && [llength $lanes] == $::env(LANES)}]
verdict [expr {$every_lane && $misplaced == 0}] \
  "lane tables: [llength $tables] for [llength $lanes] lanes, $misplaced not in their own region at the row's edge with pins toward the lane"
