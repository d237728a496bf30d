set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
set reports $build/reports

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(SLICE_LEF)

# one corner a session, slow unless named, or the corners that a stage names first: the cells
# in the order that synthesis read them, then the slice's view of the same corner
proc corner_libs {corner} {
  concat $::env([string toupper $corner]_LIBS) $::env(SLICE_VIEW_DIR)/ecmp_slice_$corner.lib
}
if {[info exists corners]} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
} else {
  set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "ss"}]
  set corners [list $corner]
  foreach lib [corner_libs $corner] {
    read_liberty $lib
  }
}

# the platform gives M8 and M9 no resistance, which stops the grid's drop analysis; these
# are the extraction rules' values
proc set_supply_layer_rc {} {
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

proc load_stage {name} {
  read_db $::build/$name.odb
  read_sdc $::env(SDC_FILE)
  source $::platform/setRC.tcl
  set_supply_layer_rc
}

proc save_stage {name} {
  write_db $::build/$name.odb
  write_def $::build/$name.def
}

# hold repair in both modes. the shift round takes every path, also the chains from register
# to register, which func leaves untimed, and at its 10 ns it sees no setup. slews are mended
# before the last round. the 4,752 header and grant inputs need a cell each, over the repair's
# default cap of 20% of the cells
proc repair_hold {margin} {
  hold_round $margin
  read_sdc $::env(SHIFT_SDC_FILE)
  hold_round $margin
  read_sdc $::env(SDC_FILE)
  repair_design
  hold_round $margin

  # the case analysis on scan_en hides its tree from the repairs, so they neither see nor
  # mend its slews. a hold round had made one of its buffers a delay cell, 57 ps over the
  # slew limit at sign-off, so the tree is repaired once more with scan_en free
  unset_case_analysis [get_ports scan_en]
  repair_design
  read_sdc $::env(SDC_FILE)
}

# padding only from the delay cells, which give the most delay for their area, and only where
# hold is missed
proc hold_round {margin} {
  set_dont_use BUF*
  unset_dont_use $::env(PNR_HOLD_CELLS)
  repair_timing -hold -hold_margin $margin -max_buffer_percent 50 {*}$::hold_options
  unset_dont_use BUF*
  set_dont_use $::env(PNR_DONT_USE)
}

# a trial's buffers taken out again: the load pin goes back to the net it had, and each buffer
# that insert_buffer put ahead of it is removed with the net it drove
proc pin_net {pin} {
  [sta::sta_to_db_pin $pin] getNet
}

proc remove_inserted_buffers {pin net} {
  set iterm [sta::sta_to_db_pin $pin]
  while {[set inserted [$iterm getNet]] ne $net} {
    set buffer [[$inserted getFirstOutput] getInst]
    set input [[$buffer findITerm A] getNet]
    $iterm disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $inserted
    $iterm connect $input
  }
}

# the header and grant inputs each get the one delay cell, or the pair, of least area that
# covers their hold miss at both corners. left to itself the repair put two cells on nearly
# every input (HB3xp67 and HB2xp67 mostly, 0.18 um2 a bit), where one HB4xp67 suffices
# for most. each choice is measured in place on the median input, a pair as a pair: measured on
# the worst one, whose wire is longest, they came out about 2 ps slow for 1,500 inputs. the few
# still short once the new nets are timed get one small cell from a second call, where the
# repair would have put three
proc pad_header_inputs {margin {estimate 1}} {
  set ports [get_ports {hdr*_valid hdr*_data[*] slot*_grant}]
  set slacks {}
  foreach port $ports {
    set path [lindex [find_timing_paths -from $port -path_delay min -scene ff] 0]
    lappend slacks [list $port [get_property $path slack]]
  }
  set worst [lindex [lsort -real -index 1 $slacks] [expr {[llength $slacks] / 2}] 0]

  # choices by area: one cell, then every pair
  set cells [lmap size {1 2 3 4} {format HB%sxp67_ASAP7_75t_R $size}]
  unset_dont_use $cells
  set areas {}
  foreach cell $cells {
    set master [[ord::get_db] findMaster $cell]
    dict set areas $cell [expr {[$master getWidth] * [$master getHeight]}]
  }
  set choices {}
  foreach first $cells {
    lappend choices [list [dict get $areas $first] [list $first]]
    foreach second [lrange $cells [lsearch $cells $first] end] {
      lappend choices [list [expr {[dict get $areas $first] + [dict get $areas $second]}] [list $second $first]]
    }
  }
  set choices [lmap choice [lsort -integer -index 0 $choices] {lindex $choice 1}]

  set delays {}
  foreach choice $choices {
    foreach corner $::corners {
      set path [lindex [find_timing_paths -from $worst -path_delay min -scene $corner] 0]
      set pin [get_property $path endpoint]
      set before [get_property $path slack]
      set net [pin_net $pin]
      foreach cell $choice {
        insert_buffer -buffer_cell $cell -load_pins [list $pin] -buffer_name hold_trial -net_name hold_trial_net
      }
      if {$estimate} {
        estimate_parasitics -global_routing
      }
      set after [get_property [lindex [find_timing_paths -from $worst -path_delay min -scene $corner] 0] slack]
      remove_inserted_buffers $pin $net
      if {$estimate} {
        estimate_parasitics -global_routing
      }
      dict set delays $choice $corner [expr {$after - $before}]
    }
    puts "hold: [join $choice +] adds [dict map {corner delay} [dict get $delays $choice] {format %.1f $delay}] ps on [get_full_name $worst]"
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

  set added 0
  set counts {}
  foreach port $ports {
    set needs {}
    foreach corner $::corners {
      dict set needs $corner [dict get $all_needs [list [get_full_name $port] $corner]]
    }
    if {[tcl::mathfunc::max {*}[dict values $needs]] <= 0} {
      continue
    }
    set pin [get_property [lindex [find_timing_paths -from $port -path_delay min] 0] endpoint]
    set chosen [lindex $choices end]
    foreach choice $choices {
      set enough 1
      foreach corner $::corners {
        if {[dict get $delays $choice $corner] < [dict get $needs $corner]} {
          set enough 0
        }
      }
      if {$enough} {
        set chosen $choice
        break
      }
    }
    foreach cell $chosen {
      insert_buffer -buffer_cell $cell -load_pins [list $pin] -buffer_name hold_header -net_name hold_header_net
      incr added
    }
    dict incr counts [join $chosen +]
  }
  set_dont_use $::env(PNR_DONT_USE)
  puts "hold: [llength $ports] header and grant inputs, $added delay cells: $counts"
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

source [file dirname [info script]]/../common/hooks.tcl
