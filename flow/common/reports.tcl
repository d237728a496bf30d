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
  set kinds {flop 0 clock_gate 0 buffer 0 inverter 0 tap 0 logic 0 macro 0}
  set flavours {L 0 R 0 SL 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      dict incr kinds macro
    } elseif {[string match TAPCELL* $name]} {
      dict incr kinds tap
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
