# scan by odb: twins are found by name, DFFHQNxN -> SDFHxN and DFFLQNxN -> SDFLxN
proc scan_twin {master_name} {
  if {[regexp {^DFF([HL])QNx(\d+)_(ASAP7_75t_\w+)$} $master_name -> edge drive suffix]} {
    return "SDF${edge}x${drive}_${suffix}"
  }
  return ""
}

# first stages of synchronizers load a constant; later stages load only the stage before
proc synchronizer_flops {block} {
  set found {}
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      set name [$inst getName]
      set master [$inst getMaster]
      if {[dict exists $found $name] || ![$master isSequential] || [$master isBlock]} {
        continue
      }
      set d [$inst findITerm D]
      if {$d eq "NULL" || [$d getNet] eq "NULL"} {
        continue
      }
      set net [$d getNet]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        if {[llength [$net getBTerms]] == 0} {
          dict set found $name 1
          set changed 1
        }
        continue
      }
      set source [$driver getInst]
      set source_master [[$source getMaster] getName]
      if {[string match TIE* $source_master]
          || ([dict exists $found [$source getName]] && [$net getITermCount] == 2)} {
        dict set found $name 1
        set changed 1
      }
    }
  }
  return [dict keys $found]
}

# the twin has more pins, so swapMaster refuses it: a new instance takes the name,
# place and nets of the old one
proc replace_master {block inst master} {
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $master $name]
  foreach {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  $scan setLocation $x $y
  $scan setOrient $orient
  return $scan
}

# swap every flop but the synchronizers to its scan twin, and hang SE on the enable.
# with patterns, exactly the flops whose names match them stay plain
proc scan_swap {enable_port {keep {}}} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [[$block findBTerm $enable_port] getNet]
  if {[llength $keep] == 0} {
    set skip [synchronizer_flops $block]
  } else {
    set skip {}
    foreach pattern $keep {
      set found 0
      foreach inst [$block getInsts] {
        if {[[$inst getMaster] isSequential] && [string match $pattern [$inst getName]]} {
          lappend skip [$inst getName]
          incr found
        }
      }
      if {$found == 0} {
        error "scan: no flop matches $pattern"
      }
    }
  }
  set swapped 0
  set missing {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [lsearch -exact $skip [$inst getName]] >= 0} {
      continue
    }
    set twin_name [scan_twin [$master getName]]
    if {$twin_name eq ""} {
      if {![string match SDF* [$master getName]] && ![string match ICG* [$master getName]]} {
        lappend missing [$inst getName]
      }
      continue
    }
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
      error "scan: no twin $twin_name for [$inst getName]"
    }
    set scan [replace_master $block $inst $twin]
    [$scan findITerm SE] connect $enable
    incr swapped
  }
  puts "scan: swapped $swapped flops, left [llength $skip] synchronizer flops"
  if {[llength $missing] > 0} {
    error "scan: flops without a scan twin: [lrange $missing 0 9]"
  }
}

proc scan_location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_location {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# nearest-neighbour order from a start point
proc scan_order {flops start} {
  set left {}
  foreach inst $flops {
    lappend left [list $inst {*}[scan_location $inst]]
  }
  lassign $start x y
  set order {}
  while {[llength $left] > 0} {
    set best 0
    set best_distance -1
    set index 0
    foreach item $left {
      set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set item [lindex $left $best]
    lappend order [lindex $item 0]
    set x [lindex $item 1]
    set y [lindex $item 2]
    set left [lreplace $left $best $best]
  }
  return $order
}

# remove buffers whose output no longer has a load
proc prune_unloaded {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0} {
      return
    }
    set driver [$net getFirstOutput]
    odb::dbNet_destroy $net
    if {$driver eq "NULL"} {
      return
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {![string match BUF* [$master getName]] && ![string match INV* [$master getName]]} {
      return
    }
    set input [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    set net [$input getNet]
    odb::dbInst_destroy $inst
  }
}

# stitch the scan flops of one clock into chains by location: the flops are cut into
# bands of equal count from north to south, and each band is ordered from its scan input
proc scan_stitch {chains in_port out_port} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend flops [list $inst [lindex [scan_location $inst] 1]]
    }
  }
  set flops [lsort -integer -decreasing -index 1 $flops]
  set count [llength $flops]
  for {set k 0} {$k < $chains} {incr k} {
    set first [expr {$k * $count / $chains}]
    set last [expr {($k + 1) * $count / $chains - 1}]
    set band [lmap item [lrange $flops $first $last] {lindex $item 0}]

    set scan_in [$block findBTerm "$in_port\[$k\]"]
    set scan_out [$block findBTerm "$out_port\[$k\]"]
    set old [$scan_out getNet]
    $scan_out disconnect
    prune_unloaded $old

    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "$in_port\[$k\]"]
      $scan_in connect $net
    }
    set order [scan_order $band [port_location $scan_in]]
    foreach inst $order {
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        [$inst findITerm QN] connect $net
      }
    }
    $scan_out connect $net
    puts "scan: chain $k holds [llength $order] flops"
  }
}

# the clock port behind a flop, through clock gates, buffers and inverters
proc clock_root {inst} {
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL"} {
    return ""
  }
  set net [$pin getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      return [[lindex $ports 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$source findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV)} $master]} {
      set net [[$source findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# the flop that drives a net, through buffers and inverters; empty if logic or a block
# comes first
proc driving_flop {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set source [$driver getInst]
    if {[[$source getMaster] isBlock]} {
      return ""
    }
    if {[[$source getMaster] isSequential]} {
      return $source
    }
    if {![regexp {^(BUF|INV)} [[$source getMaster] getName]]} {
      return ""
    }
    set net [[$source findITerm A] getNet]
  }
  return ""
}

# the flops that a net reaches, through buffers and inverters
proc flops_after {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock]} {
      lappend found $inst
    } elseif {[regexp {^(BUF|INV)} [$master getName]]} {
      set found [concat $found [flops_after [[$inst findITerm Y] getNet]]]
    }
  }
  return $found
}

# a synchronizer's first stage takes its D from a flop of another clock; its second stage is
# the flop whose D it drives. in the order, each second stage moves up behind its first, so
# that a first stage feeds nothing but its second and no chain ends on one
proc synchronizers_together {order} {
  set follows {}
  foreach inst $order {
    set source [driving_flop [[$inst findITerm D] getNet]]
    if {$source eq "" || [clock_root $source] eq [clock_root $inst]} {
      continue
    }
    foreach second $order {
      if {$second ne $inst && [driving_flop [[$second findITerm D] getNet]] eq $inst} {
        dict set follows [$inst getName] $second
      }
    }
  }
  set moved [lmap second [dict values $follows] {$second getName}]
  set result {}
  foreach inst $order {
    if {[lsearch -exact $moved [$inst getName]] >= 0} {
      continue
    }
    lappend result $inst
    if {[dict exists $follows [$inst getName]]} {
      lappend result [dict get $follows [$inst getName]]
    }
  }
  if {[llength $result] != [llength $order]} {
    error "scan: synchronizer stages lost in a chain ([llength $result] of [llength $order])"
  }
  return [list $result [dict size $follows]]
}

# stitch the scan flops into named chains: chains maps each chain number to patterns of
# instance names, every scan flop must fall in exactly one, and all of a chain's flops must
# share one clock port. each chain is ordered nearest first from its scan input
proc scan_stitch_named {chains in_port out_port} {
  set block [ord::get_db_block]
  set members {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set found {}
    dict for {k patterns} $chains {
      foreach pattern $patterns {
        if {[string match $pattern [$inst getName]]} {
          lappend found $k
          break
        }
      }
    }
    if {[llength $found] != 1} {
      error "scan: [$inst getName] falls in [llength $found] chains"
    }
    dict lappend members [lindex $found 0] $inst
  }

  foreach k [dict keys $chains] {
    if {![dict exists $members $k]} {
      error "scan: chain $k has no flops"
    }
    set flops [dict get $members $k]
    set clocks [lsort -unique [lmap inst $flops {clock_root $inst}]]
    if {[llength $clocks] != 1 || [lindex $clocks 0] eq ""} {
      error "scan: chain $k would run on clocks {$clocks}"
    }

    set scan_in [$block findBTerm "$in_port\[$k\]"]
    set scan_out [$block findBTerm "$out_port\[$k\]"]
    set old [$scan_out getNet]
    $scan_out disconnect
    prune_unloaded $old

    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "$in_port\[$k\]"]
      $scan_in connect $net
    }
    lassign [synchronizers_together [scan_order $flops [port_location $scan_in]]] order pairs
    foreach inst $order {
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        [$inst findITerm QN] connect $net
      }
    }
    $scan_out connect $net
    puts "scan: chain $k holds [llength $order] flops on $clocks, $pairs synchronizers kept in order"
  }
}
