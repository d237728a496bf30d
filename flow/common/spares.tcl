# spare cells for metal-only fixes: one group a grid point, every input of a group tied low
# through the group's own tie cell. the names carry the group, so spare_b0c1r3_nand4_2 is the
# third NAND4 of the group in column 1 and row 3 of the first block of rows
set spare_prefix spare_
set spare_tie TIELOx1_ASAP7_75t_R
set spare_mix {
  nand4 NAND4xp25_ASAP7_75t_R 4
  nor4 NOR4xp25_ASAP7_75t_R 1
  and2 AND2x2_ASAP7_75t_R 1
  or2 OR2x2_ASAP7_75t_R 1
  nand2 NAND2xp5_ASAP7_75t_R 1
  nor2 NOR2x1_ASAP7_75t_R 1
  aoi22 AOI22xp5_ASAP7_75t_R 1
  inv INVx1_ASAP7_75t_R 1
  buf BUFx2_ASAP7_75t_R 1
  flop DFFHQNx1_ASAP7_75t_L 1
}

proc is_spare {inst} {
  string match $::spare_prefix* [$inst getName]
}

# the rows cut into blocks of equal extent: rows with the same left and right ends that lie
# one on the other make one block
proc row_blocks {block} {
  set spans {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend spans [list [$box xMin] [$box xMax]] [list [$box yMin] [$box yMax]]
  }
  set blocks {}
  dict for {span heights} $spans {
    lassign $span left right
    set heights [lsort -integer -index 0 $heights]
    lassign [lindex $heights 0] bottom top
    foreach height [lrange $heights 1 end] {
      lassign $height low high
      if {$low > $top} {
        lappend blocks [list $left $bottom $right $top]
        set bottom $low
      }
      set top $high
    }
    lappend blocks [list $left $bottom $right $top]
  }
  return [lsort -integer -index 1 [lsort -integer -index 0 $blocks]]
}

# group points: each block of rows gets a grid of pitch at most pitch, centred in it. a block
# narrower or lower than the pitch gets one column or row. the farthest place of a grid cell
# lies half its width and half its height from its point, and where that exceeds reach the
# block gets more points
proc spare_points {pitch reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set points {}
  set index 0
  foreach box [row_blocks $block] {
    lassign [lmap value $box {expr {$value / double($dbu)}}] left bottom right top
    set width [expr {$right - $left}]
    set height [expr {$top - $bottom}]
    set columns [expr {max(1, int(ceil($width / $pitch - 1e-6)))}]
    set rows [expr {max(1, int(ceil($height / $pitch - 1e-6)))}]
    while {$width / $columns / 2 + $height / $rows / 2 > $reach} {
      if {$width / $columns > $height / $rows} {
        incr columns
      } else {
        incr rows
      }
    }
    for {set c 0} {$c < $columns} {incr c} {
      for {set r 0} {$r < $rows} {incr r} {
        set x [expr {$left + ($c + 0.5) * $width / $columns}]
        set y [expr {$bottom + ($r + 0.5) * $height / $rows}]
        lappend points [list b${index}c${c}r${r} $x $y]
      }
    }
    puts [format "spares: rows %.3f to %.3f by %.3f to %.3f um, %d x %d points, farthest place %.1f um" \
      $left $right $bottom $top $columns $rows [expr {$width / $columns / 2 + $height / $rows / 2}]]
    incr index
  }
  return $points
}

# the placement region whose boundary holds a point, if any
proc region_at {x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set px [expr {round($x * $dbu)}]
  set py [expr {round($y * $dbu)}]
  foreach region [[ord::get_db_block] getRegions] {
    foreach box [$region getBoundaries] {
      if {[$box xMin] <= $px && $px < [$box xMax] && [$box yMin] <= $py && $py < [$box yMax]} {
        return $region
      }
    }
  }
  return ""
}

# the rows, each with its stretches taken by placed instances
proc row_occupancy {} {
  set block [ord::get_db_block]
  set rows {}
  set bands {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set height [[$row getSite] getHeight]
    dict set rows [$row getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [[$row getSite] getWidth] [$row getOrient] {}]
    dict lappend bands [$box yMin] [$row getName]
  }
  set taken {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $height} {
      if {![dict exists $bands $y]} {
        continue
      }
      foreach name [dict get $bands $y] {
        lassign [dict get $rows $name] left - right
        if {[$box xMin] < $right && $left < [$box xMax]} {
          dict lappend taken $name [list [$box xMin] [$box xMax]]
        }
      }
    }
  }
  dict for {name stretches} $taken {
    dict set rows $name [lreplace [dict get $rows $name] 6 6 [lsort -integer -index 0 $stretches]]
  }
  return $rows
}

# the free place of a width nearest x in a row, within left and right, or empty
proc free_place {row width x left right} {
  lassign $row row_left - row_right - step - taken
  set left [expr {max($left, $row_left)}]
  set right [expr {min($right, $row_right)}]
  set best ""
  set from $left
  foreach stretch [concat $taken [list [list $right $right]]] {
    lassign $stretch start end
    set gap_left [expr {$row_left + int(ceil(($from - $row_left) / double($step))) * $step}]
    set gap_right [expr {min($start, $right)}]
    if {$gap_right - $gap_left >= $width} {
      set want [expr {$row_left + round(($x - $width / 2 - $row_left) / double($step)) * $step}]
      set at [expr {min(max($want, $gap_left), $gap_right - $width)}]
      set at [expr {$row_left + (($at - $row_left) / $step) * $step}]
      if {$at >= $gap_left && ($best eq "" || abs($at - $want) < abs($best - $want))} {
        set best $at
      }
    }
    set from [expr {max($from, $end)}]
    if {$from >= $right} {
      break
    }
  }
  return $best
}

# the stretches of a row between left and right that a group may use: inside its own region,
# or outside every region
proc usable_spans {bottom top region boxes left right} {
  set spans [list [list $left $right]]
  set inside [expr {$region eq ""}]
  foreach box $boxes {
    lassign $box owner box_left low box_right high
    if {$low > $bottom || $high < $top} {
      continue
    }
    if {$owner eq $region} {
      set inside 1
      set spans [lmap span $spans {list [expr {max([lindex $span 0], $box_left)}] [expr {min([lindex $span 1], $box_right)}]}]
      continue
    }
    set cut {}
    foreach span $spans {
      lassign $span a b
      if {$box_left > $a} {
        lappend cut [list $a [expr {min($b, $box_left)}]]
      }
      if {$box_right < $b} {
        lappend cut [list [expr {max($a, $box_right)}] $b]
      }
    }
    set spans $cut
  }
  return [expr {$inside ? $spans : {}}]
}

# one group at a point, each cell in the free place of the rows nearest the point, so that
# nothing already placed moves. a group whose point lies in a placement region stays inside it
# and joins the region's group; any other stays out of every region. combinational cells, the
# tie cell and its net are dont_touch. the flop is left free, since a dont_touch flop stops
# the tree builder
proc spare_group {name x y rows_name} {
  upvar $rows_name rows
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tie [odb::dbInst_create $block [$db findMaster $::spare_tie] $::spare_prefix${name}_tie]
  set net [odb::dbNet_create $block $::spare_prefix${name}_tie_net]
  [$tie findITerm L] connect $net
  set cells [list $tie]
  foreach {kind master_name count} $::spare_mix {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no master $master_name"
    }
    for {set n 0} {$n < $count} {incr n} {
      set inst [odb::dbInst_create $block $master $::spare_prefix${name}_${kind}_$n]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $net
        }
      }
      if {$kind ne "flop"} {
        $inst setDoNotTouch 1
      }
      lappend cells $inst
    }
  }
  $tie setDoNotTouch 1
  $net setDoNotTouch 1

  set region [region_at $x $y]
  set boxes {}
  foreach other [$block getRegions] {
    foreach box [$other getBoundaries] {
      lappend boxes [list $other [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set px [expr {round($x * $dbu)}]
  set py [expr {round($y * $dbu)}]
  set reach [expr {8 * $dbu}]
  set near {}
  dict for {row_name row} $rows {
    if {abs(([lindex $row 1] + [lindex $row 3]) / 2 - $py) <= $reach} {
      lappend near $row_name
    }
  }
  set widest [lsort -decreasing -command {apply {{a b} {expr {[[$a getMaster] getWidth] - [[$b getMaster] getWidth]}}}} $cells]
  foreach inst $widest {
    set width [[$inst getMaster] getWidth]
    set best ""
    foreach row_name $near {
      set row [dict get $rows $row_name]
      lassign $row - bottom - top
      set dy [expr {abs(($bottom + $top) / 2 - $py)}]
      set spans [usable_spans $bottom $top $region $boxes [expr {$px - $reach}] [expr {$px + $reach}]]
      foreach span $spans {
        lassign $span a b
        if {$b - $a < $width} {
          continue
        }
        set at [free_place $row $width $px $a $b]
        if {$at ne ""} {
          set cost [expr {abs($at + $width / 2 - $px) + $dy}]
          if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $row_name $at]
          }
        }
      }
    }
    if {$best eq ""} {
      error "spares: no free place for [$inst getName] within 8 um of $x $y"
    }
    lassign $best - row_name at
    set row [dict get $rows $row_name]
    $inst setOrient [lindex $row 5]
    $inst setLocation $at [lindex $row 1]
    $inst setPlacementStatus PLACED
    set taken [lsort -integer -index 0 [concat [lindex $row 6] [list [list $at [expr {$at + $width}]]]]]
    dict set rows $row_name [lreplace $row 6 6 $taken]
  }

  if {$region ne ""} {
    set group [$block findGroup [$region getName]]
    if {$group eq "NULL"} {
      error "spares: region [$region getName] has no group"
    }
    foreach inst $cells {
      $group addInst $inst
    }
    return [$region getName]
  }
  return ""
}

# every group of the level, with the count kept in the database for the checks of later stages
proc place_spares {pitch reach} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[is_spare $inst]} {
      error "spares: [$inst getName] is there already"
    }
  }
  set points [spare_points $pitch $reach]
  set rows [row_occupancy]
  set in_regions {}
  foreach point $points {
    lassign $point name x y
    set region [spare_group $name $x $y rows]
    if {$region ne ""} {
      dict incr in_regions $region
    }
  }
  odb::dbIntProperty_create $block spare_groups [llength $points]
  global_connect
  dict for {region count} $in_regions {
    puts "spares: $count groups in region $region"
  }
  check_spares placed
}

# after each stage: every group complete, no spare resized or removed, every input still on its
# group's tie net and nothing else on that net, no output wired, and no spare flop on a chain
proc check_spares {stage} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set property [odb::dbIntProperty_find $block spare_groups]
  if {$property eq "NULL"} {
    error "spares $stage: the database holds no spare group count"
  }
  set groups [$property getValue]
  set expected [dict create tie $groups]
  set masters [dict create tie $::spare_tie]
  foreach {kind master count} $::spare_mix {
    dict set expected $kind [expr {$groups * $count}]
    dict set masters $kind $master
  }

  set found {}
  set area 0
  set resized {}
  set wired {}
  set loose {}
  foreach inst [$block getInsts] {
    if {![is_spare $inst]} {
      continue
    }
    set name [$inst getName]
    if {![regexp "^$::spare_prefix\(\[a-z0-9\]+\)_\(\[a-z0-9\]+\)(_\[0-9\]+)?\$" $name -> group kind]} {
      error "spares $stage: unexpected name $name"
    }
    dict incr found $kind
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {![dict exists $masters $kind] || [$master getName] ne [dict get $masters $kind]} {
      lappend resized $name
    }
    set tie_net [$block findNet $::spare_prefix${group}_tie_net]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && ($net eq "NULL" || $net ne $tie_net)} {
        lappend loose $name/[[$iterm getMTerm] getName]
      }
      if {[$iterm isOutputSignal] && $kind eq "tie" && $net ne $tie_net} {
        lappend loose $name/[[$iterm getMTerm] getName]
      }
      if {[$iterm isOutputSignal] && $kind ne "tie" && $net ne "NULL"
          && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend wired $name/[[$iterm getMTerm] getName]
      }
    }
  }

  set buffered {}
  foreach net [$block getNets] {
    if {![string match $::spare_prefix*_tie_net [$net getName]]} {
      continue
    }
    set group [string range [$net getName] [string length $::spare_prefix] end-8]
    foreach iterm [$net getITerms] {
      if {![string match $::spare_prefix${group}_* [[$iterm getInst] getName]]} {
        lappend buffered [[$iterm getInst] getName]
      }
    }
  }

  set removed {}
  dict for {kind count} $expected {
    set have [expr {[dict exists $found $kind] ? [dict get $found $kind] : 0}]
    if {$have != $count} {
      lappend removed "$kind $have of $count"
    }
  }
  set cells [tcl::mathop::+ {*}[dict values $found]]
  puts [format "spares %s: %d groups, %d cells, %.2f um2; resized %d, removed %d, buffered %d, stitched %d, inputs off the tie %d" \
    $stage $groups $cells $area [llength $resized] [llength $removed] [llength $buffered] [llength $wired] [llength $loose]]
  foreach {what list} [list resized $resized removed $removed buffered $buffered stitched $wired "off the tie" $loose] {
    if {[llength $list] > 0} {
      error "spares $stage: $what: [lrange $list 0 4]"
    }
  }
}
