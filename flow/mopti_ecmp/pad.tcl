# the hold padding of the header and grant inputs, for the hold ECO on the routed layout.
#
# most inputs need close to the 42 ps of one HB4xp67 at FF, so a fraction of a ps moves an input
# from one delay cell to a pair. the port buffer (BUFx2, from buffer_ports) is a buffer like the
# delay cells, so it can become one of them in place: its input and output stay, it only drives
# the wire to the station more slowly. each input takes, of the choices that cover its hold miss
# at every corner, the one that adds the fewest cells, then has the fewest delay cells, then the
# least delay-cell area, then the least cell area: its port buffer made a delay cell of a size,
# or not, with one delay cell or a pair in front of the register, or none. a port buffer thus
# becomes a delay cell only where its delay is needed, and not because an HB1xp67 is smaller
# than the BUFx2.
#
# a delay cell in front of the register drives only the register's pin, so what it adds is
# measured once, on the median input, a pair as a pair: measured on the worst one, whose wire is
# longest, they came out about 2 ps slow. what a port buffer adds as a delay cell rests on the
# wire that it drives, so it is measured in place on each input. the few inputs still short once
# the new nets are timed get one small cell from a second call
proc pad_header_inputs {margin {estimate 1}} {
  set ports [get_ports {hdr*_valid hdr*_data[*] slot*_grant}]
  set slacks {}
  foreach port $ports {
    set path [lindex [find_timing_paths -from $port -path_delay min -scene ff] 0]
    lappend slacks [list $port [get_property $path slack]]
  }
  set median [lindex [lsort -real -index 1 $slacks] [expr {[llength $slacks] / 2}] 0]

  set cells [lmap size {1 2 3 4} {format HB%sxp67_ASAP7_75t_R $size}]
  unset_dont_use $cells
  set areas {}
  foreach cell [concat $cells $::port_buffer_cell] {
    set master [[ord::get_db] findMaster $cell]
    dict set areas $cell [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  }

  # cells in front of the register: none, one, or a pair, measured on the median input
  set additions [list {}]
  foreach first $cells {
    lappend additions [list $first]
    foreach second [lrange $cells [lsearch $cells $first] end] {
      lappend additions [list $second $first]
    }
  }
  set added_delay {}
  foreach corner $::corners {
    dict set added_delay {} $corner 0.0
  }
  foreach addition [lrange $additions 1 end] {
    foreach corner $::corners {
      set path [lindex [find_timing_paths -from $median -path_delay min -scene $corner] 0]
      set pin [get_property $path endpoint]
      set before [get_property $path slack]
      set net [pin_net $pin]
      foreach cell $addition {
        insert_buffer -buffer_cell $cell -load_pins [list $pin] -buffer_name hold_trial -net_name hold_trial_net
      }
      if {$estimate} {
      }
      set after [get_property [lindex [find_timing_paths -from $median -path_delay min -scene $corner] 0] slack]
      remove_inserted_buffers $pin $net
      if {$estimate} {
      }
      dict set added_delay $addition $corner [expr {$after - $before}]
    }
    puts "hold: [join $addition +] adds [dict map {corner delay} [dict get $added_delay $addition] {format %.1f $delay}] ps on [get_full_name $median]"
  }
  if {$estimate} {
    estimate_parasitics -global_routing
  }

  # the needs of both modes: in shift the clock gates are open, which moves the reference
  # register, and a padding made for func alone left 1,500 inputs short there
  set all_needs {}
  foreach mode {shift func} {
    read_sdc $::env([expr {$mode eq "shift" ? "SHIFT_SDC_FILE" : "SDC_FILE"}])
    if {$estimate} {
      estimate_parasitics -global_routing
    }
    set offsets [reference_offsets]
    foreach port $ports {
      foreach corner $::corners {
        set path [lindex [find_timing_paths -from $port -path_delay min -scene $corner] 0]
        set need [expr {$margin + [dict get $offsets $corner] - [get_property $path slack]}]
        set key [list [get_full_name $port] $corner]
        if {![dict exists $all_needs $key] || $need > [dict get $all_needs $key]} {
          dict set all_needs $key $need
        }
      }
    }
  }
  # the spread of the needs, margin included, with each input's port buffer and cells as they stand
  foreach corner $::corners {
    set values [lsort -real [lmap port $ports {dict get $all_needs [list [get_full_name $port] $corner]}]]
    set count [llength $values]
    set points {}
    foreach k [list 0 [expr {$count / 4}] [expr {$count / 2}] [expr {3 * $count / 4}] [expr {$count - 1}]] {
      lappend points [format %.1f [lindex $values $k]]
    }
    puts "hold: needs at $corner of $count inputs, least, quartiles and most: [join $points {, }] ps"
  }

  set added 0
  set resized 0
  set area 0.0
  set delay_area 0.0
  set counts {}
  set block [ord::get_db_block]
  foreach port $ports {
    set name [get_full_name $port]
    set needs {}
    foreach corner $::corners {
      dict set needs $corner [dict get $all_needs [list $name $corner]]
    }
    if {[tcl::mathfunc::max {*}[dict values $needs]] <= 0} {
      continue
    }
    set pin [get_property [lindex [find_timing_paths -from $port -path_delay min] 0] endpoint]

    # the port buffer as each delay cell, measured in place
    set no_gain {}
    foreach corner $::corners {
      dict set no_gain $corner 0.0
    }
    set sizes [list [list {} $no_gain 0.0]]
    set buffer [port_buffer $block $name]
    if {$buffer ne ""} {
      set before {}
      foreach corner $::corners {
        dict set before $corner [port_slack $port $corner]
      }
      foreach cell $cells {
        replace_cell [get_cells [$buffer getName]] $cell
        set gain {}
        foreach corner $::corners {
          dict set gain $corner [expr {[port_slack $port $corner] - [dict get $before $corner]}]
        }
        lappend sizes [list $cell $gain [expr {[dict get $areas $cell] - [dict get $areas $::port_buffer_cell]}]]
      }
      replace_cell [get_cells [$buffer getName]] $::port_buffer_cell
    }

    # of the choices that cover the need at every corner, the one that adds the fewest cells,
    # then has the fewest delay cells, then the least delay-cell area (the port buffer counted
    # whole once it is one), then the least cell area; else the one that comes nearest
    set best ""
    set nearest ""
    foreach size $sizes {
      lassign $size cell gain size_area
      set size_delay_area [expr {$cell eq "" ? 0.0 : [dict get $areas $cell]}]
      foreach addition $additions {
        set added_area [tcl::mathop::+ 0.0 {*}[lmap c $addition {dict get $areas $c}]]
        set choice_area [expr {$size_area + $added_area}]
        set choice_delay_area [expr {$size_delay_area + $added_area}]
        set short 0.0
        foreach corner $::corners {
          set total [expr {[dict get $gain $corner] + [dict get $added_delay $addition $corner]}]
          set short [expr {max($short, [dict get $needs $corner] - $total)}]
        }
        set delay_cells [expr {[llength $addition] + ($cell eq "" ? 0 : 1)}]
        set candidate [list $cell $addition $choice_area $short $choice_delay_area $delay_cells]
        if {$short <= 0} {
          if {$best eq "" || [choice_before $candidate $best]} {
            set best $candidate
          }
        } elseif {$nearest eq "" || $short < [lindex $nearest 3]} {
          set nearest $candidate
        }
      }
    }
    if {$best eq ""} {
      set best $nearest
    }
    lassign $best cell addition choice_area short choice_delay_area
    if {$cell ne ""} {
      replace_cell [get_cells [$buffer getName]] $cell
      set_port_buffer_reroute $buffer
      incr resized
    }
    foreach added_cell $addition {
      insert_buffer -buffer_cell $added_cell -load_pins [list $pin] -buffer_name hold_header -net_name hold_header_net
      incr added
    }
    set area [expr {$area + $choice_area}]
    set delay_area [expr {$delay_area + $choice_delay_area}]
    dict incr counts [join [concat [expr {$cell eq "" ? "" : "port:$cell"}] $addition] +]
  }
  set_dont_use $::env(PNR_DONT_USE)
  puts "hold: [llength $ports] header and grant inputs, $resized port buffers made delay cells, $added delay cells added, [format %.1f $area] um2 of cell area added, [format %.1f $delay_area] um2 of delay cells: $counts"
}

set port_buffer_cell BUFx2_ASAP7_75t_R

# the order of two covering choices {cell addition cell_area short delay_area delay_cells}:
# cells added, delay cells, delay-cell area, cell area
proc choice_before {a b} {
  foreach {key index} {added 1 cells 5 delay_area 4 area 2} {
    if {$key eq "added"} {
      set x [llength [lindex $a 1]]
      set y [llength [lindex $b 1]]
    } else {
      set x [lindex $a $index]
      set y [lindex $b $index]
    }
    if {$x < $y - 1e-9} {
      return 1
    }
    if {$x > $y + 1e-9} {
      return 0
    }
  }
  return 0
}

# the buffer that buffer_ports put behind an input port: the port's net drives it alone, it is
# still the plain buffer (an input padded before has none), and it drives one pin alone. a valid
# input also drives its station's clock gate, whose enable has the least setup slack of the
# header paths: made a delay cell, hdr3_valid's buffer took 85 ps of it at SS, so such a buffer
# stays, and its input is padded in front of the register alone
proc port_buffer {block name} {
  set net [[$block findBTerm $name] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    return ""
  }
  set inst [[lindex $loads 0] getInst]
  if {[[$inst getMaster] getName] ne $::port_buffer_cell} {
    return ""
  }
  set readers 0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      incr readers
    }
  }
  if {$readers != 1} {
    return ""
  }
  return $inst
}

proc port_slack {port corner} {
  get_property [lindex [find_timing_paths -from $port -path_delay min -scene $corner] 0] slack
}

# a port buffer made a delay cell is wider and may be moved by the legalizer, so both its nets
# are routed again with the new cells' nets
proc set_port_buffer_reroute {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# sign-off times one corner a session, so that its port budgets count from the register nearest
# that corner's mean, where a session with both corners takes the register nearest the mean at
# both. how much earlier the one-corner reference is clocked, by corner, is what sign-off reads
# less hold on every input; at FF it had been up to 2.5 ps, which the hold ECO then mended by
# making 1,945 port buffers delay cells
proc reference_offsets {} {
  set reference [lindex [at_mean_arrival clk] end]
  set block [ord::get_db_block]
  set offsets {}
  foreach corner $::corners {
    set arrivals [register_arrivals $corner]
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    set nearest ""
    dict for {name time} $arrivals {
      if {$nearest eq "" || abs($time - $mean) < abs($nearest_time - $mean)} {
        set nearest $name
        set nearest_time $time
      }
    }
    set offset [expr {[pin_arrival [get_full_name $reference] $corner] - $nearest_time}]
    dict set offsets $corner [expr {max(0.0, $offset)}]
    puts "hold: reference [get_full_name $reference], at $corner [format %.1f $offset] ps after $nearest/CLK, the register nearest the mean"
  }
  return $offsets
}

# the slices' scan inputs in mode func. the slice counts an input's minimum delay from the mean
# clock arrival at its registers, 0 ps for every input in mode func (Slice port budgets), and
# the planned scan wires to the southern slices, the shortest, with one repeater, arrived up to
# 1.8 ps earlier than that at FF (flat timing). each input that arrives earlier than its slice's
# registers less the margin gets the least delay cell in front of the slice's pin that covers it,
# measured in place. the wires only add delay, so mode shift, whose budget is -75 ps, needs none
proc pad_slice_scan_inputs {margin} {
  set cells [lmap size {1 2 3 4} {format HB%sxp67_ASAP7_75t_R $size}]
  unset_dont_use $cells
  set added 0
  set short_pins 0
  foreach slice {0 1 2 3 4 5 6 7} {
    foreach pin [get_pins u_slice$slice/scan_in*] {
      set name [get_full_name $pin]
      set needs {}
      foreach corner $::corners {
        dict set needs $corner [expr {$margin + [slice_register_arrival $slice $corner] - [pin_data_arrival $name $corner]}]
      }
      set need [tcl::mathfunc::max {*}[dict values $needs]]
      if {$need <= 0} {
        continue
      }
      incr short_pins
      set net [pin_net $pin]
      # the planned scan wire is kept out of the repairs; it is opened for the cell alone, and
      # the wire, the cell and the new net to the pin are kept so again
      unset_dont_touch [get_nets [$net getName]]
      set chosen ""
      foreach cell $cells {
        insert_buffer -buffer_cell $cell -load_pins [list $pin] -buffer_name hold_scan -net_name hold_scan_net
        set left 0.0
        foreach corner $::corners {
          set left [expr {max($left, $margin + [slice_register_arrival $slice $corner] - [pin_data_arrival $name $corner])}]
        }
        if {$left <= 0} {
          set chosen $cell
          break
        }
        remove_inserted_buffers $pin $net
      }
      if {$chosen eq ""} {
        error "hold: no delay cell covers $name, [format %.1f $need] ps short"
      }
      set cell_pin [sta::sta_to_db_pin $pin]
      set_dont_touch [get_nets [list [$net getName] [[$cell_pin getNet] getName]]]
      set_dont_touch [get_cells [[[[$cell_pin getNet] getFirstOutput] getInst] getName]]
      incr added
      puts "hold: $name [format %.1f $need] ps early, $chosen in front of it"
    }
  }
  set_dont_use $::env(PNR_DONT_USE)
  puts "hold: [llength [get_pins u_slice*/scan_in*]] slice scan inputs, $short_pins early, $added delay cells added"
}

# the earliest data arrival at a pin, over its rise and fall, from the least-slack path through it
proc pin_data_arrival {pin corner} {
  set path [lindex [find_timing_paths -through [get_pins $pin] -path_delay min -scene $corner] 0]
  if {$path eq ""} {
    error "hold: no path through $pin in $corner"
  }
  foreach point [get_property $path points] {
    if {[get_full_name [get_property $point pin]] eq $pin} {
      return [get_property $point arrival]
    }
  }
  error "hold: $pin is not on its own path in $corner"
}
