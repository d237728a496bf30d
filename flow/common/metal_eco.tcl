# edits of a metal-only ECO: {net NAME}, {disconnect INSTANCE PIN}, {connect INSTANCE PIN NET}.
# returns the nets whose pins changed
proc apply_edits {edits} {
  set block [ord::get_db_block]
  set touched {}
  foreach edit $edits {
    set operation [lindex $edit 0]
    if {![dict exists {net 2 disconnect 3 connect 4} $operation]
        || [llength $edit] != [dict get {net 2 disconnect 3 connect 4} $operation]} {
      error "eco: unknown edit '$edit'"
    }
    switch -- $operation {
      net {
        set name [lindex $edit 1]
        if {[$block findNet $name] ne "NULL"} {
          error "eco: '$edit' names a net that exists"
        }
        odb::dbNet_create $block $name
        lappend touched $name
      }
      disconnect {
        set iterm [eco_pin $block $edit]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          error "eco: '$edit' names a pin on no net"
        }
        lappend touched [$net getName]
        $iterm disconnect
      }
      connect {
        set iterm [eco_pin $block $edit]
        set name [lindex $edit 3]
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          error "eco: '$edit' names no net"
        }
        if {[$iterm getNet] ne "NULL"} {
          error "eco: '$edit' finds the pin still on [[$iterm getNet] getName]"
        }
        $iterm connect $net
        lappend touched $name
      }
    }
  }
  set touched [lsort -unique $touched]
  foreach name $touched {
    if {[[$block findNet $name] getSigType] in {POWER GROUND}} {
      error "eco: the edits touch the supply net $name"
    }
  }
  return $touched
}

proc eco_pin {block edit} {
  set inst [$block findInst [lindex $edit 1]]
  if {$inst eq "NULL"} {
    error "eco: no instance in '$edit'"
  }
  set iterm [$inst findITerm [lindex $edit 2]]
  if {$iterm eq "NULL"} {
    error "eco: no pin in '$edit'"
  }
  return $iterm
}

# shapes of a net's wire by layer, vias by their cut layer
proc wire_layers {net} {
  set found {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $found
  }
  foreach_wire_shape shape $wire {
    if {[$shape isVia]} {
      dict incr found [via_cut $shape]
    } else {
      dict incr found [[$shape getTechLayer] getName]
    }
  }
  return $found
}

proc via_cut {shape} {
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape getVia]
  }
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
      return [$layer getName]
    }
  }
  error "eco: via [$via getName] has no cut"
}

# every routed net but the changed ones is made special, its wire redrawn as special wires,
# so that the router sees it as fixed metal. the router's repair of a change moves ordinary
# nets nearby, M5 and M6 wires among them
proc hold_nets {changed} {
  set held 0
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getName] in $changed || [$net isSpecial]} {
      continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    foreach_wire_shape shape $wire {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $special $via $x $y NONE
      } else {
        set box [$shape getBox]
        odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
  }
  return $held
}

# a DEF's net entries by name, each as its lines, from the section NETS
proc def_nets {file} {
  set stream [open $file]
  set entries [dict create]
  set inside 0
  set name ""
  while {[gets $stream line] >= 0} {
    if {[regexp {^NETS [0-9]+ ;} $line]} {
      set inside 1
    } elseif {$inside && $line eq "END NETS"} {
      break
    } elseif {$inside && [regexp {^\s*- (\S+)} $line -> token]} {
      set name [string map {\\ {}} $token]
      dict set entries $name $line
    } elseif {$inside && $name ne ""} {
      dict append entries $name "\n$line"
    }
  }
  close $stream
  if {!$inside} {
    error "eco: no section NETS in $file"
  }
  return $entries
}

# the base DEF with the entries of the changed nets taken from the routed one, new nets added
# at the end of the section. vias that the routed nets use must be defined in the base
proc splice_nets {base routed changed out} {
  set entries [def_nets $routed]
  set stream [open $base]
  set text [read $stream]
  close $stream
  set base_vias {}
  foreach {- via} [regexp -all -inline -line {^\s*- (\S+) \+ (?:VIARULE|RECT)} $text] {
    lappend base_vias $via
  }

  set lines {}
  set inside 0
  set skipping 0
  set replaced {}
  foreach line [split [string trimright $text \n] \n] {
    if {[regexp {^NETS ([0-9]+) ;} $line -> count]} {
      set inside 1
      set header [llength $lines]
      lappend lines $line
      continue
    }
    if {$inside && $line eq "END NETS"} {
      foreach name $changed {
        if {$name ni $replaced} {
          lappend lines [dict get $entries $name]
          incr count
        }
      }
      lset lines $header "NETS $count ;"
      set inside 0
      lappend lines $line
      continue
    }
    if {$inside && [regexp {^\s*- (\S+)} $line -> token]} {
      set name [string map {\\ {}} $token]
      set skipping [expr {$name in $changed}]
      if {$skipping} {
        if {![dict exists $entries $name]} {
          error "eco: $name is not in $routed"
        }
        lappend lines [dict get $entries $name]
        lappend replaced $name
      }
    }
    if {!$skipping} {
      lappend lines $line
    }
  }

  set tech [ord::get_db_tech]
  foreach name $changed {
    foreach {- via} [regexp -all -inline {\) ([A-Za-z][A-Za-z0-9_]*)} [dict get $entries $name]] {
      if {$via ni {RECT MASK} && [$tech findVia $via] eq "NULL" && $via ni $base_vias} {
        error "eco: $name uses the via $via, which the base does not define"
      }
    }
  }
  set stream [open $out w]
  puts $stream [join $lines \n]
  close $stream
  return [llength $replaced]
}

# every net of the list routed, on the layers given alone
proc check_routed {names layers} {
  set block [ord::get_db_block]
  foreach name $names {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      puts "eco: net $name has one pin left, and no wire"
      continue
    }
    if {[$net getWire] eq "NULL"} {
      error "eco: net $name is not routed"
    }
    set used [wire_layers $net]
    puts "eco: net $name routed on $used"
    foreach layer [dict keys $used] {
      if {$layer ni $layers} {
        error "eco: net $name routed on $layer"
      }
    }
  }
}
