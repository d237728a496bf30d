# timing, area and cell mix of a stage, into the report folder
proc report_stage {name} {
  set out $::reports/${name}
  report_checks -path_delay max -group_path_count 10 -fields {slew cap input fanout} -digits 1 > ${out}_paths.rpt
  report_checks -path_delay min -group_path_count 5 -digits 1 > ${out}_hold.rpt
  report_checks -path_delay max -from [all_inputs] -digits 1 > ${out}_inputs.rpt
  report_checks -path_delay max -to [all_outputs] -digits 1 > ${out}_outputs.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > ${out}_electrical.rpt
  set wns [sta::worst_slack -max]
  set tns [sta::total_negative_slack -max]
  set from_ports [report_slack ${out}_inputs.rpt]
  set to_ports [report_slack ${out}_outputs.rpt]
  set summary [open ${out}_summary.txt w]
  puts $summary "wns [format %.1f $wns] ps"
  puts $summary "tns [format %.1f $tns] ps"
  puts $summary "hold wns [format %.1f [sta::worst_slack -min]] ps"
  puts $summary "hold tns [format %.1f [sta::total_negative_slack -min]] ps"
  foreach corner [scene_names] {
    set setup [tcl::mathfunc::min {*}[lmap path [find_timing_paths -path_delay max -scene $corner] {get_property $path slack}]]
    set hold [tcl::mathfunc::min {*}[lmap path [find_timing_paths -path_delay min -scene $corner] {get_property $path slack}]]
    set line "$corner: setup [format %.1f $setup] ps, hold [format %.1f $hold] ps"
    puts $summary $line
    puts "stage $name $line"
  }
  puts $summary "inputs to registers $from_ports ps"
  puts $summary "registers to outputs $to_ports ps"
  puts $summary [cell_mix]
  close $summary
  report_design_area
  puts "stage $name: wns [format %.1f $wns] tns [format %.1f $tns]"
  puts [cell_mix]
}

# the first slack in a path report
proc report_slack {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {[regexp -line {^\s*(-?[0-9.]+)\s+slack} $text -> slack]} {
    return $slack
  }
  return "none"
}

# cells by kind and by threshold voltage
proc cell_mix {} {
  set kinds {flop 0 clock_gate 0 buffer 0 inverter 0 tap 0 fill 0 logic 0 macro 0}
  set flavours {L 0 R 0 SL 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      dict incr kinds macro
    } elseif {[string match TAPCELL* $name]} {
      dict incr kinds tap
      continue
    } elseif {[string match FILLER* $name] || [string match DECAP* $name]} {
      dict incr kinds fill
      continue
    } elseif {[string match ICG* $name]} {
      dict incr kinds clock_gate
    } elseif {[$master isSequential]} {
      dict incr kinds flop
    } elseif {[string match BUF* $name] || [string match HB* $name]} {
      dict incr kinds buffer
    } elseif {[string match INV* $name]} {
      dict incr kinds inverter
    } else {
      dict incr kinds logic
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
      dict incr flavours $flavour
    }
  }
  set total [expr {[dict get $flavours L] + [dict get $flavours R] + [dict get $flavours SL]}]
  set share [format %.1f [expr {100.0 * [dict get $flavours SL] / max(1, $total)}]]
  return "cells: $kinds\nthreshold: $flavours, SLVT $share%"
}

# the buffer tree behind a port: sinks, buffers, depth and the largest fanout of one net
proc fanout_tree {net depth} {
  set sinks 0
  set buffers 0
  set deepest $depth
  set widest 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr widest
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      incr sinks
      continue
    }
    incr buffers
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lassign [fanout_tree [$out getNet] [expr {$depth + 1}]] s b d w
        incr sinks $s
        incr buffers $b
        set deepest [expr {max($deepest, $d)}]
        set widest [expr {max($widest, $w)}]
      }
    }
  }
  return [list $sinks $buffers $deepest $widest]
}

proc report_fanout_tree {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  lassign [fanout_tree $net 0] sinks buffers depth widest
  puts "tree $port: $sinks sinks, $buffers buffers, $depth levels, largest fanout $widest"
}

# clock arrival at each rising-edge register of clk, midway between early and late, in one
# corner; macros and clock gates are left out, as they are from the port budgets' mean
proc register_arrivals {corner} {
  set block [ord::get_db_block]
  set found {}
  foreach pin [all_registers -clock_pins -rise_clock clk -edge_triggered] {
    set name [get_full_name $pin]
    set inst [$block findInst [string range $name 0 [string last / $name]-1]]
    set master [$inst getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      error "no clock arrival at $name in $corner"
    }
    dict set found [$inst getName] [expr {($early + $late) / 2}]
  }
  return $found
}

# registers that a port reaches through buffers, inverters and delay cells alone. scan
# enables are left out, since scan_en reaches every register and is held in func
proc port_registers {} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] eq "clk"} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      set found [concat $found [registers_after $net]]
    } else {
      set found [concat $found [registers_before $net]]
    }
  }
  return [lsort -unique $found]
}

proc single_input {inst} {
  set inputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    }
  }
  return [expr {$inputs == 1}]
}

proc registers_after {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SE"} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
      lappend found [$inst getName]
    } elseif {![$master isSequential] && [single_input $inst]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          set found [concat $found [registers_after [$out getNet]]]
        }
      }
    }
  }
  return $found
}

proc registers_before {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return {}
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock]} {
    return [list [$inst getName]]
  }
  if {[single_input $inst]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        return [registers_before [$iterm getNet]]
      }
    }
  }
  return {}
}

# insertion delay, skew, and the spread of the port registers about the mean, by corner
proc report_clock_tree {name} {
  set ports [port_registers]
  set out [open $::reports/${name}_clock.txt w]
  foreach corner [scene_names] {
    set arrivals [register_arrivals $corner]
    set times [dict values $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set worst 0
    set counted 0
    foreach register $ports {
      if {[dict exists $arrivals $register]} {
        set worst [expr {max($worst, abs([dict get $arrivals $register] - $mean))}]
        incr counted
      }
    }
    set line [format "clock %s %s: %d registers, insertion mean %.1f ps (%.1f to %.1f), skew %.1f ps, %d port registers within %.1f ps of the mean" \
      $name $corner [llength $times] $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
      [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] $counted $worst]
    puts $line
    puts $out $line
  }
  close $out
}
