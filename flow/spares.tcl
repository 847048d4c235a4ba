set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set search [expr {round($::env(SPARE_SEARCH) * $dbu)}]

proc new_inst {master name} {
  set inst [odb::dbInst_create $::block $master $name]
  if {$inst eq "NULL"} {
    error "spares: $name could not be made, the name is taken"
  }
  return $inst
}

# start state, which no cell may leave
set before {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    error "spares: filler [$inst getName] is still placed, remove the fillers first"
  }
  if {[string match spare_* [$inst getName]]} {
    error "spares: [$inst getName] is already in the design"
  }
  dict set before [$inst getName] [cell_state $inst]
}

# rows by their height above the lowest
set rows [$block getRows]
set row_base [lindex [lsort -integer [lmap row $rows { lindex [$row getOrigin] 1 }]] 0]
set site [[lindex $rows 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]
set segments {}
foreach row $rows {
  lassign [$row getOrigin] x y
  set level [expr {($y - $row_base) / $row_height}]
  dict lappend segments $level [list $x [expr {$x + [$row getSiteCount] * $site_width}]]
  dict set orients $level [$row getOrient]
  dict set origins $level $x
}

proc mark {level low high} {
  global taken
  if {[dict exists $taken $level]} {
    dict lappend taken $level [list $low $high]
  }
}

proc mark_box {box} {
  global row_base row_height
  set first [expr {max(0, ([$box yMin] - $row_base) / $row_height)}]
  set last [expr {([$box yMax] - $row_base - 1) / $row_height}]
  for {set level $first} {$level <= $last} {incr level} {
    mark $level [$box xMin] [$box xMax]
  }
}

# free stretches of each row: cells and placement blockages taken out
set taken [dict map {level spans} $segments { list }]
foreach inst [$block getInsts] {
  mark_box [$inst getBBox]
}
foreach blockage [$block getBlockages] {
  mark_box [$blockage getBBox]
}
set gaps {}
dict for {level spans} $segments {
  set free {}
  set used [lsort -integer -index 0 [dict get $taken $level]]
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span low high
    foreach piece $used {
      lassign $piece used_low used_high
      if {$used_high <= $low || $used_low >= $high} continue
      if {$used_low > $low} {
        lappend free [list $low $used_low]
      }
      set low [expr {max($low, $used_high)}]
    }
    if {$high > $low} {
      lappend free [list $low $high]
    }
  }
  dict set gaps $level $free
}

# The nearest free stretch that holds the cell wins. The search box grows
# from 4 um so that an island stays compact where the rows have room.
proc place_near {inst target_x target_y} {
  global gaps orients origins row_base row_height site_width search dbu
  set width [[$inst getMaster] getWidth]
  set radius [expr {min(4 * $dbu, $search)}]
  while 1 {
    set best {}
    set first [expr {max(0, ($target_y - $radius - $row_base) / $row_height)}]
    set last [expr {($target_y + $radius - $row_base) / $row_height}]
    for {set level $first} {$level <= $last} {incr level} {
      if {![dict exists $gaps $level]} continue
      set y [expr {$row_base + $level * $row_height}]
      set origin [dict get $origins $level]
      foreach gap [dict get $gaps $level] {
        lassign $gap low high
        if {$high - $low < $width || $high < $target_x - $radius || $low > $target_x + $radius} continue
        set low [expr {$origin + (($low - $origin + $site_width - 1) / $site_width) * $site_width}]
        set high [expr {$origin + (($high - $origin) / $site_width) * $site_width}]
        if {$high - $low < $width} continue
        set x [expr {$origin + round(($target_x - $width / 2.0 - $origin) / $site_width) * $site_width}]
        set x [expr {min(max($x, $low), $high - $width)}]
        set distance [expr {abs($x + $width / 2 - $target_x) + abs($y + $row_height / 2 - $target_y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $level $x $y $gap]
        }
      }
    }
    if {$best ne ""} break
    if {$radius >= $search} {
      error "spares: no room for [$inst getName] ([[$inst getMaster] getName]) within\
        $::env(SPARE_SEARCH) um of ([expr {$target_x / $dbu}], [expr {$target_y / $dbu}])"
    }
    set radius [expr {min(2 * $radius, $search)}]
  }

  # Spares are firm, so that the legalizer of a later timing fix leaves
  # them where the base layers of a metal-only fix expect them.
  lassign $best distance level x y gap
  $inst setOrient [dict get $orients $level]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set rest [lsearch -all -inline -exact -not [dict get $gaps $level] $gap]
  lassign $gap low high
  if {$x > $low} {
    lappend rest [list $low $x]
  }
  if {$high > $x + $width} {
    lappend rest [list [expr {$x + $width}] $high]
  }
  dict set gaps $level $rest
}

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# units by the first part of their instance names
# A unit's memories count only where it has no cells of its own, as the hit
# buffers have none.
set unit_cells {}
set unit_macros {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  regexp {^(.*?[^\\])\.} $name -> name
  if {[[$inst getMaster] isBlock]} {
    dict lappend unit_macros $name [centre [$inst getBBox]]
  } else {
    dict lappend unit_cells $name [centre [$inst getBBox]]
  }
}
dict for {name points} $unit_macros {
  if {![dict exists $unit_cells $name]} {
    dict set unit_cells $name $points
  }
}

proc median {values} {
  set values [lsort -integer $values]
  lindex $values [expr {[llength $values] / 2}]
}

# An island stands at the unit's cell nearest its median, since the median
# itself can fall on a memory or among another unit's cells.
proc nearest {points x y} {
  set best {}
  foreach point $points {
    lassign $point cell_x cell_y
    set distance [expr {abs($cell_x - $x) + abs($cell_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $cell_x $cell_y]
    }
  }
  lrange $best 1 2
}

proc kind_of {master_name} {
  regexp {^(.*?)x[0-9p]+f?_} $master_name -> kind
  string tolower $kind
}

set islands {}
foreach {island pattern} $::env(SPARE_UNITS) {
  set units [lsort -dictionary [lsearch -all -inline -glob [dict keys $unit_cells] $pattern]]
  if {![llength $units]} {
    error "spares: no instance name starts with $pattern"
  }
  foreach unit $units {
    set name $island
    if {[llength $units] > 1} {
      append name [regsub -all {\D} $unit {}]
    }
    set points [dict get $unit_cells $unit]
    lappend islands $name {*}[nearest $points [median [lmap point $points { lindex $point 0 }]] \
      [median [lmap point $points { lindex $point 1 }]]] $unit
  }
}

# A grid island is near the unit with the most named cells within
# SPARE_SEARCH of it, since most cells carry no unit in their names.
set core [$block getCoreArea]
lassign $::env(SPARE_GRID) columns grid_rows
set grid_islands {}
for {set column 0} {$column < $columns} {incr column} {
  for {set grid_row 0} {$grid_row < $grid_rows} {incr grid_row} {
    set x [expr {round([$core xMin] + ($column + 0.5) * [$core dx] / $columns)}]
    set y [expr {round([$core yMin] + ($grid_row + 0.5) * [$core dy] / $grid_rows)}]
    set near none
    set most 0
    foreach {- - - unit} $islands {
      set count 0
      foreach point [dict get $unit_cells $unit] {
        lassign $point cell_x cell_y
        if {abs($cell_x - $x) + abs($cell_y - $y) < $search} {
          incr count
        }
      }
      if {$count > $most} {
        set near $unit
        set most $count
      }
    }
    lappend grid_islands grid_c${column}r${grid_row} $x $y $near
  }
}
lappend islands {*}$grid_islands

# Cells of each island are placed widest first, then its two ties. The
# island is drawn round its first cell, so that one whose point falls on a
# memory lies on one side of it. NAND2 and OA22 inputs are tied high and the
# rest low, so that the pins a fix leaves unused already sit at the value
# that such a gate needs there.
set mix {}
foreach {master_name count value} $::env(SPARE_MIX) {
  lappend mix [list [find_master $master_name] $count $value]
}
set tie_masters [list 1 [find_master $::env(SPARE_TIE_HIGH)] 0 [find_master $::env(SPARE_TIE_LOW)]]
set placed {}
foreach {island x y unit} $islands {
  set ties {}
  set tie_nets {}
  foreach {value master} $tie_masters {
    set tie [new_inst $master spare_${island}_[kind_of [$master getName]]]
    set net [odb::dbNet_create $block spare_${island}_[expr {$value ? "high" : "low"}]]
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    lappend ties $tie
    dict set tie_nets $value $net
  }

  set cells {}
  foreach entry $mix {
    lassign $entry master count value
    for {set index 0} {$index < $count} {incr index} {
      set inst [new_inst $master spare_${island}_[kind_of [$master getName]]_$index]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
          $iterm connect [dict get $tie_nets $value]
        }
      }
      lappend cells [list [$master getWidth] $inst]
      lappend placed [list $inst $island $unit [expr {$value ? "high" : "low"}]]
    }
  }
  set order [lmap cell [lsort -integer -decreasing -index 0 $cells] { lindex $cell 1 }]
  if {[llength $order]} {
    place_near [lindex $order 0] $x $y
    lassign [centre [[lindex $order 0] getBBox]] x y
  }
  foreach inst [concat [lrange $order 1 end] $ties] {
    place_near $inst $x $y
  }
  foreach tie $ties {
    lappend placed [list $tie $island $unit -]
  }
  foreach object [concat $order $ties [dict values $tie_nets]] {
    $object setDoNotTouch 1
  }
}

# every cell of the start where it was
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    if {[dict get $before $name] ne [cell_state $inst]} {
      error "spares: $name changed from [dict get $before $name] to [cell_state $inst]"
    }
    dict unset before $name
  }
}
if {[dict size $before]} {
  error "spares: [dict size $before] cells of the start are gone, [lindex [dict keys $before] 0] first"
}
check_placement

# list of the spares
file mkdir $::env(REPORTS_DIR)
set out [open $::env(REPORTS_DIR)/spares.tsv w]
puts $out [join {name kind master x_um y_um island unit inputs} \t]
set kinds {}
foreach entry $placed {
  lassign $entry inst island unit inputs
  set master [[$inst getMaster] getName]
  set kind [kind_of $master]
  dict incr kinds $kind
  lassign [$inst getLocation] x y
  puts $out [join [list [$inst getName] $kind $master [format %.3f [expr {double($x) / $dbu}]] \
    [format %.3f [expr {double($y) / $dbu}]] $island [string map {\\ {}} $unit] $inputs] \t]
}
close $out
puts "spares: [llength $placed] cells in [expr {[llength $islands] / 4}] islands: $kinds"
