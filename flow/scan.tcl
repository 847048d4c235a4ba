# The kit's SDFH flops have QN only and no asynchronous reset, so each plain
# DFFHQN becomes the SDFH of its drive and threshold, and the chains invert at
# every stage. The reset synchronizers stay off the chains, so that no chain
# ends on a synchronizer's first stage and test mode takes the pins directly.
set synchronizer_pattern u_*_reset.stages*

proc scan_twin {master} {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    return ""
  }
  set name SDFHx${drive}_ASAP7_75t_$vt
  foreach lib [[ord::get_db] getLibs] {
    set twin [$lib findMaster $name]
    if {$twin ne "NULL"} {
      return $twin
    }
  }
  error "no scan twin $name for [$master getName]"
}

# swapMaster refuses a master with more pins, so the flop is built anew
# under its own name and takes over its nets
proc replace_master {inst master} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set twin [odb::dbInst_create $block $master "${name}_scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$twin findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  odb::dbInst_destroy $inst
  $twin rename $name
  return $twin
}

proc port_net {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

proc scan_swap {} {
  set block [ord::get_db_block]
  set enable [port_net scan_en]
  set swapped 0
  set unscanned {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    set twin [scan_twin $master]
    if {$twin eq "" || [string match $::synchronizer_pattern [$inst getName]]} {
      lappend unscanned "[$inst getName] ([$master getName])"
      continue
    }
    set scan_flop [replace_master $inst $twin]
    [$scan_flop findITerm SE] connect $enable
    incr swapped
  }
  puts "scan: $swapped flops swapped, [llength $unscanned] left out"
  foreach name $unscanned {
    puts "scan: left out $name"
  }
  foreach name $unscanned {
    if {![string match $::synchronizer_pattern $name]} {
      error "flop outside the reset synchronizers has no scan twin: $name"
    }
  }
  if {[llength $unscanned] != 4} {
    error "expected the four flops of the two reset synchronizers outside the chains"
  }
}

# Flops are cut into one vertical slice a chain, by x, with counts that differ
# by one at most. Each chain runs up the west half of its slice and down the
# east half, so that it starts and ends at its pins on the south edge.
proc scan_stitch {chains {columns 2}} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lassign [center $inst] x y
      lappend flops [list $x $y $inst]
    }
  }
  set flops [lsort -integer -index 0 $flops]
  set total [llength $flops]
  set start 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set count [expr {($total - $start) / ($chains - $chain)}]
    set slice [lrange $flops $start [expr {$start + $count - 1}]]
    incr start $count
    # columns of the slice by x, walked up and down in turn
    set order {}
    set size [llength $slice]
    for {set column 0} {$column < $columns} {incr column} {
      set part [lrange $slice [expr {$size * $column / $columns}] [expr {$size * ($column + 1) / $columns - 1}]]
      set direction [expr {$column % 2 ? "-decreasing" : "-increasing"}]
      lappend order {*}[lmap entry [lsort -integer $direction -index 1 $part] { lindex $entry 2 }]
    }

    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $output connect $previous
      }
    }

    # the port's tie cell goes, and the port joins the last flop's output
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    if {$tied ne "NULL"} {
      foreach iterm [$tied getITerms] {
        if {![$iterm isOutputSignal]} {
          error "scan_out\[$chain\] has a load inside the block: [[$iterm getInst] getName]"
        }
        odb::dbInst_destroy [$iterm getInst]
      }
      $port disconnect
      odb::dbNet_destroy $tied
    }
    $port connect $previous
    puts "scan: chain $chain has [llength $order] flops"
  }
}

# Design repair buffers a flop's output net and may leave the next flop's scan
# input at the far end of a buffer string, 474 um away for flops 4 um apart.
# Each scan input fed through buffers alone goes back onto its flop's output.
proc scan_rejoin {} {
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set input [$inst findITerm SI]
    set net [$input getNet]
    set through 0
    while {$net ne "NULL"} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq "" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} break
      set net [[[$driver getInst] findITerm A] getNet]
      incr through
    }
    if {$through && $driver ne "" && [$driver getMTerm] ne "NULL" && [[$driver getMTerm] getName] eq "QN"
        && [string match SDFH* [[[$driver getInst] getMaster] getName]]} {
      $input disconnect
      $input connect $net
      incr moved
    }
  }
  puts "scan: $moved scan inputs moved back onto their flop's output"
}
