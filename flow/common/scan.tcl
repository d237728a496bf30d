source [file join [file dirname [info script]] spares.tcl]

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
    if {![$master isSequential] || [$master isBlock] || [is_spare $inst] || [lsearch -exact $skip [$inst getName]] >= 0} {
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
    if {[string match SDF* [[$inst getMaster] getName]] && ![is_spare $inst]} {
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
    if {![string match SDF* [[$inst getMaster] getName]] || [is_spare $inst]} {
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

# the instance and net behind a pin, through the buffers that repair put on a link
proc link_source {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0 && [$net getFirstOutput] eq "NULL"} {
      return [list port [lindex [$net getBTerms] 0]]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      return [list flop $inst]
    }
    if {![regexp {^(BUF|HB)} $master]} {
      return [list other $inst]
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

# the flops of each chain in shift order, read from the stitched netlist
proc scan_chains {in_port out_port} {
  set block [ord::get_db_block]
  set next {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || [is_spare $inst]} {
      continue
    }
    lassign [link_source [[$inst findITerm SI] getNet]] kind source
    if {$kind eq "flop"} {
      dict set next [$source getName] $inst
    } elseif {$kind eq "port"} {
      dict set next [$source getName] $inst
    } else {
      error "scan: [$inst getName]/SI is not fed by a flop or a port"
    }
  }
  set chains {}
  foreach bterm [$block getBTerms] {
    if {![regexp "^$in_port\\\[(\\d+)\\\]$" [$bterm getName] -> k] || ![dict exists $next [$bterm getName]]} {
      continue
    }
    set order {}
    set key [$bterm getName]
    while {[dict exists $next $key]} {
      set inst [dict get $next $key]
      lappend order $inst
      set key [$inst getName]
      if {[llength $order] > 100000} {
        error "scan: chain $k loops"
      }
    }
    lassign [link_source [[$block findBTerm "$out_port\[$k\]"] getNet]] kind last
    if {$kind ne "flop" || $last ne [lindex $order end]} {
      error "scan: chain $k does not end on $out_port\[$k\]"
    }
    dict set chains $k $order
  }
  return $chains
}

# the clock nets from the flop's leaf up to the root, through buffers and clock gates
proc clock_path {inst} {
  set path {}
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL" && [llength $path] < 64} {
    set path [linsert $path 0 $net]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$source findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV)} $master]} {
      set net [[$source findITerm A] getNet]
    } else {
      break
    }
  }
  return $path
}

# a chain's flops in the order of a walk over their clock tree: each leaf's flops together,
# nearest first, and sibling branches one after the other, nearest first. a link between two
# flops then has the shortest unshared clock path that the chain allows
proc tree_order {flops start} {
  set children {}
  set members {}
  set root ""
  foreach inst $flops {
    set path [clock_path $inst]
    set root [lindex $path 0]
    foreach parent [lrange $path 0 end-1] child [lrange $path 1 end] {
      dict set children $parent $child 1
    }
    dict lappend members [lindex $path end] $inst
    foreach net $path {
      dict lappend below $net {*}[scan_location $inst]
    }
  }
  set ::tree_walk {}
  set ::tree_position $start
  tree_visit $root $children $members $below
  return $::tree_walk
}

proc tree_visit {net children members below} {
  if {[dict exists $members $net]} {
    set order [scan_order [dict get $members $net] $::tree_position]
    lappend ::tree_walk {*}$order
    set ::tree_position [scan_location [lindex $order end]]
  }
  if {![dict exists $children $net]} {
    return
  }
  set left [dict keys [dict get $children $net]]
  while {[llength $left] > 0} {
    lassign $::tree_position x y
    set best ""
    foreach child $left {
      set points [dict get $below $child]
      set count [expr {[llength $points] / 2}]
      set cx 0.0
      set cy 0.0
      foreach {px py} $points {
        set cx [expr {$cx + $px / $count}]
        set cy [expr {$cy + $py / $count}]
      }
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $child
        set best_distance $distance
      }
    }
    set left [lsearch -all -inline -not -exact $left $best]
    tree_visit $best $children $members $below
  }
}

# chains stitched again once the tree stands, each in the order of tree_order, so that
# neighbours in a chain share a leaf where they can. the chains keep their flops, ports and
# synchronizer pairs; buffers left on old links are removed
proc scan_restitch {in_port out_port} {
  set block [ord::get_db_block]
  set total_before 0
  set total_after 0
  dict for {k order} [scan_chains $in_port $out_port] {
    set first_net [[[lindex $order 0] findITerm SI] getNet]
    set out_net [[$block findBTerm "$out_port\[$k\]"] getNet]
    set out_driver [$out_net getFirstOutput]
    set start [port_location [$block findBTerm "$in_port\[$k\]"]]

    lassign [synchronizers_together [tree_order $order $start]] new pairs
    if {[llength $new] != [llength $order]} {
      error "scan: chain $k lost flops in the new order"
    }
    set before [leaf_changes $order]
    set after [leaf_changes $new]
    incr total_before $before
    incr total_after $after

    set old_nets {}
    foreach inst $order {
      set si [$inst findITerm SI]
      lappend old_nets [$si getNet]
      $si disconnect
    }
    set net $first_net
    foreach inst $new {
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
    }

    # the last flop drives the output port, directly or through the port's buffer
    if {$out_driver ne "NULL" && [regexp {^(BUF|HB)} [[[$out_driver getInst] getMaster] getName]]} {
      set input [[$out_driver getInst] findITerm A]
      lappend old_nets [$input getNet]
      $input disconnect
      $input connect $net
    } else {
      set bterm [$block findBTerm "$out_port\[$k\]"]
      $bterm disconnect
      $bterm connect $net
    }
    foreach old [lsort -unique $old_nets] {
      if {$old ne $first_net} {
        prune_unloaded $old
      }
    }
    puts "scan: chain $k stitched again, [llength $new] flops, leaf changes $before -> $after, $pairs synchronizers kept in order"
  }
  puts "scan: leaf changes along all chains $total_before -> $total_after"
}

proc leaf_changes {order} {
  set changes 0
  set previous ""
  foreach inst $order {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {$previous ne "" && $leaf ne $previous} {
      incr changes
    }
    set previous $leaf
  }
  return $changes
}
