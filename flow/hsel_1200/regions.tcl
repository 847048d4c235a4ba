# Regions of the grade: one a lane, holding every cell whose name carries the
# lane's path, and one for the crossbar's second stage. Each is a fence.
proc unit_region {name boxes} {
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  $region setRegionType EXCLUSIVE
  odb::dbGroup_create $region $name
  region_boxes $name $boxes
}

proc region_boxes {name boxes} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [$block findRegion $name]
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    odb::dbBox_create $region {*}[lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $dbu)} }]
  }
}

proc group_area {name} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set area 0.0
  foreach inst [[[ord::get_db_block] findGroup $name] getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}

proc unit_groups {} {
  set block [ord::get_db_block]
  set groups {}
  foreach region [$block getRegions] {
    lappend groups {*}[$region getGroups]
  }
  return $groups
}

# The second stage is the crossbar's candidate registers, which feed the lanes.
# The list writer's record register, where the lanes' multiplexer ends, has a
# band of its own along bank 0's pin face.
proc group_of {name} {
  set name [string map {\\ ""} $name]
  if {[regexp {^lanes\[(\d+)\]\.u_lane\.} $name -> lane]} {
    return lane_$lane
  }
  if {[string match {u_crossbar.candidate_*} $name]} {
    return crossbar
  }
  if {[string match {u_list_store.write_record*} $name]} {
    return list_writer
  }
  return ""
}

proc fill_groups {} {
  set block [ord::get_db_block]
  set counts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL"} continue
    set name [group_of [$inst getName]]
    if {$name ne ""} {
      [$block findGroup $name] addInst $inst
      dict incr counts $name
    }
  }
  foreach group [unit_groups] {
    set name [$group getName]
    if {![dict exists $counts $name]} {
      error "region $name holds no cell"
    }
    puts "regions: $name holds [dict get $counts $name] cells"
  }
}

# Synthesis leaves some gates at the top between a unit and its neighbours,
# such as the inverters of the crossbar's candidate words and the first level
# of the list writer's lane multiplexer. Outside the groups the fences keep
# them out of the lane array, and the placer had set them west of the wall.
# Each gate all of whose inputs come from one group joins it, repeated until
# none is left.
proc grow_group {name} {
  set block [ord::get_db_block]
  set group [$block findGroup $name]
  set members {}
  foreach inst [$group getInsts] {
    dict set members [$inst getName] 1
  }
  set added 0
  set front [$group getInsts]
  while {[llength $front]} {
    set next {}
    foreach inst $front {
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [set net [$output getNet]] eq "NULL"} continue
        foreach load [$net getITerms] {
          set cell [$load getInst]
          set master [$cell getMaster]
          if {[dict exists $members [$cell getName]] || [$cell getGroup] ne "NULL"} continue
          if {[$master isBlock] || [$master isSequential] || [group_of [$cell getName]] ne ""} continue
          set inside 1
          foreach input [$cell getITerms] {
            if {![$input isInputSignal] || [set input_net [$input getNet]] eq "NULL"} continue
            set driver ""
            foreach pin [$input_net getITerms] {
              if {[$pin isOutputSignal]} {
                set driver [[$pin getInst] getName]
              }
            }
            if {![dict exists $members $driver]} {
              set inside 0
              break
            }
          }
          if {$inside} {
            $group addInst $cell
            dict set members [$cell getName] 1
            lappend next $cell
            incr added
          }
        }
      }
    }
    set front $next
  }
  puts "regions: $name takes $added more gates that only it drives"
}

# The list writer's lane multiplexer is a tree of gates at the top that merges
# the lanes' records on their way to the writer beside bank 0. Each of its
# gates joins the easternmost lane region that one of its inputs comes from,
# so that the tree is built up in the lanes on the way east. A gate that the
# east column's lanes would take joins the writer's band instead, where the
# last levels of the tree meet the record register.
proc join_merge_tree {sink_pattern last_group} {
  set block [ord::get_db_block]
  set reaches {}
  set free {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst getGroup] ne "NULL" || [$master isBlock] || [$master isSequential] || [$inst isFixed]} continue
    if {[group_of [$inst getName]] ne ""} continue
    dict set free [$inst getName] $inst
  }

  # gates at the top whose outputs reach only registers of the sink
  proc only_reaches {name} {
    upvar 1 free free reaches reaches sink_pattern sink_pattern
    if {[dict exists $reaches $name]} {
      return [dict get $reaches $name]
    }
    dict set reaches $name 0
    set ok 1
    foreach output [[dict get $free $name] getITerms] {
      if {![$output isOutputSignal] || [set net [$output getNet]] eq "NULL"} continue
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set cell [$load getInst]
        set load_name [$cell getName]
        if {[dict exists $free $load_name]} {
          set ok [expr {$ok && [only_reaches $load_name]}]
        } elseif {![string match $sink_pattern [string map {\\ ""} $load_name]]} {
          set ok 0
        }
      }
    }
    dict set reaches $name $ok
    return $ok
  }

  set joined 0
  set changed 1
  while {$changed} {
    set changed 0
    dict for {name inst} $free {
      if {[$inst getGroup] ne "NULL" || ![only_reaches $name]} continue
      set best ""
      set best_column -1
      foreach input [$inst getITerms] {
        if {![$input isInputSignal] || [set net [$input getNet]] eq "NULL"} continue
        foreach pin [$net getITerms] {
          if {![$pin isOutputSignal]} continue
          set group [[$pin getInst] getGroup]
          if {$group eq "NULL"} continue
          if {[$group getName] eq $last_group} {
            set column 4
          } elseif {![regexp {^lane_(\d+)$} [$group getName] -> lane]} {
            continue
          } else {
            set column [expr {$lane % 5}]
          }
          if {$column > $best_column} {
            set best $group
            set best_column $column
          }
        }
      }
      if {$best_column == 4} {
        set best [$block findGroup $last_group]
      }
      if {$best ne ""} {
        $best addInst $inst
        incr joined
        set changed 1
      }
    }
  }
  puts "regions: $joined gates of the tree into $sink_pattern join lane regions or $last_group"
}

# Cells that repair adds join no group, and the legalizer would push those
# standing in a region out of it. Each joins the group of the region that
# holds its centre.
proc join_groups {} {
  set block [ord::get_db_block]
  set joined 0
  set boxes {}
  foreach group [unit_groups] {
    foreach box [[$group getRegion] getBoundaries] {
      lappend boxes [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
    lassign [center $inst] x y
    foreach box $boxes {
      lassign $box group x1 y1 x2 y2
      if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
        $group addInst $inst
        incr joined
        break
      }
    }
  }
  puts "regions: $joined added cells join the regions they stand in"
}

proc release_regions {} {
  set block [ord::get_db_block]
  foreach region [$block getRegions] {
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        $group removeInst $inst
      }
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
  }
  puts "regions: released"
}

# Free site area of each region (rows less taps and fixed cells), the area of
# its cells, and the share of the area of the cells named by its lane that is
# placed inside it. Placement keeps its logic off the pin faces, so density
# counts the sites without them.
proc report_regions {{file ""}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set out [expr {$file eq "" ? "stdout" : [open $file w]}]
  set soft {}
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend soft [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  puts $out [format "%-9s %9s %9s %9s %8s %8s %8s %11s %11s" region sites_um2 faces_um2 cells_um2 density \
    "w/ faces" inside "centre x,y" "insert x,y"]
  set total_cells 0.0
  set total_sites 0.0
  set total_faces 0.0
  foreach group [unit_groups] {
    set boxes [lmap box [[$group getRegion] getBoundaries] { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
    set sites 0.0
    set soft_area 0.0
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      foreach box $boxes {
        set sites [expr {$sites + [overlap_area [list [$row_box xMin] [$row_box yMin] [$row_box xMax] [$row_box yMax]] $box]}]
        foreach blocked $soft {
          set piece [intersect_box [list [$row_box xMin] [$row_box yMin] [$row_box xMax] [$row_box yMax]] $blocked]
          if {$piece ne ""} {
            set soft_area [expr {$soft_area + [overlap_area $piece $box]}]
          }
        }
      }
    }
    foreach inst [$block getInsts] {
      if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
      set inst_box [$inst getBBox]
      foreach box $boxes {
        set sites [expr {$sites - [overlap_area [list [$inst_box xMin] [$inst_box yMin] [$inst_box xMax] [$inst_box yMax]] $box]}]
      }
    }
    set cells 0.0
    set inside 0.0
    set own 0.0
    set sum_x 0.0
    set sum_y 0.0
    set insert_x 0.0
    set insert_y 0.0
    set insert_count 0
    foreach inst [$group getInsts] {
      set master [$inst getMaster]
      set area [expr {[$master getWidth] * double([$master getHeight])}]
      set cells [expr {$cells + $area}]
      lassign [center $inst] x y
      set sum_x [expr {$sum_x + $x * $area}]
      set sum_y [expr {$sum_y + $y * $area}]
      if {[string match {lanes\[*\].u_lane.u_insert.*} [string map {\\ ""} [$inst getName]]]} {
        set insert_x [expr {$insert_x + $x}]
        set insert_y [expr {$insert_y + $y}]
        incr insert_count
      }
      if {[regexp {^lanes\[(\d+)\]} [string map {\\ ""} [$inst getName]] -> lane] && "lane_$lane" eq [$group getName]
          || [$group getName] eq "crossbar"} {
        set own [expr {$own + $area}]
        foreach box $boxes {
          lassign $box x1 y1 x2 y2
          if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
            set inside [expr {$inside + $area}]
            break
          }
        }
      }
    }
    set scale [expr {double($dbu) * $dbu}]
    set total_cells [expr {$total_cells + $cells}]
    set total_sites [expr {$total_sites + $sites}]
    set total_faces [expr {$total_faces + $soft_area}]
    set insert_count [expr {max(1, $insert_count)}]
    puts $out [format "%-9s %9.1f %9.1f %9.1f %8.3f %8.3f %7.1f%% %5.1f,%5.1f %5.1f,%5.1f" [$group getName] \
      [expr {$sites / $scale}] [expr {$soft_area / $scale}] [expr {$cells / $scale}] \
      [expr {$cells / max(1.0, $sites - $soft_area)}] [expr {$cells / $sites}] \
      [expr {$own > 0 ? 100 * $inside / $own : 0}] \
      [expr {$cells > 0 ? $sum_x / $cells / $dbu : 0}] [expr {$cells > 0 ? $sum_y / $cells / $dbu : 0}] \
      [expr {$insert_x / $insert_count / $dbu}] [expr {$insert_y / $insert_count / $dbu}]]
  }
  puts $out [format "%-9s %9.1f %9s %9.1f %8.3f" all [expr {$total_sites / $scale}] "" \
    [expr {$total_cells / $scale}] [expr {$total_cells / ($total_sites - $total_faces)}]]

  # boxes of each region, in um
  puts $out ""
  puts $out [format "%-11s %8s %8s %8s %8s" region x1 y1 x2 y2]
  foreach group [unit_groups] {
    foreach box [[$group getRegion] getBoundaries] {
      puts $out [format "%-11s %8.3f %8.3f %8.3f %8.3f" [$group getName] {*}[lmap value \
        [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }]]
    }
  }
  if {$file ne ""} {
    close $out
  }
}

proc intersect_box {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  set x1 [expr {max($ax1, $bx1)}]
  set y1 [expr {max($ay1, $by1)}]
  set x2 [expr {min($ax2, $bx2)}]
  set y2 [expr {min($ay2, $by2)}]
  if {$x2 <= $x1 || $y2 <= $y1} {
    return ""
  }
  list $x1 $y1 $x2 $y2
}

proc overlap_area {a b} {
  set piece [intersect_box $a $b]
  if {$piece eq ""} {
    return 0.0
  }
  lassign $piece x1 y1 x2 y2
  expr {double($x2 - $x1) * ($y2 - $y1)}
}

# One region a lane and one for the crossbar's second stage, filled before
# their boxes are drawn, so that the columns are sized from the cells.
proc fill_lane_regions {} {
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
}

# Lane columns hold a north row (lanes 0 to 4) and a south row (5 to 9) on
# either side of the crossbar's middle row. The east column's lanes also take
# the heights above and below the banks to the east edge, and the list
# writer's band stands beside bank 0 over the banks' height.
proc draw_lane_regions {columns row_height lane_east bank_bottom bank_top} {
  set core [[ord::get_db_block] getCoreArea]
  set core_bottom [microns [$core yMin]]
  set core_top [microns [$core yMax]]
  set core_right [microns [$core xMax]]
  set north_bottom [expr {$core_top - $row_height}]
  set south_top [expr {$core_bottom + $row_height}]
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
  set lane_west [lindex $columns 0]
  set band_west [lindex $columns end]
  region_boxes crossbar [list [list $lane_west $south_top $band_west $north_bottom]]
  region_boxes list_writer [list [list $band_west $bank_bottom $lane_east $bank_top]]
}
