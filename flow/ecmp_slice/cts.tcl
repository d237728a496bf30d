set corners {slow fast}
source $::env(FLOW_DIR)/setup.tcl
source [file dirname [info script]]/../common/scan.tcl
source [file dirname [info script]]/../common/reports.tcl
load_stage place

set_dont_use $::env(PNR_DONT_USE)
set_routing_layers -signal M2-M6 -clock M2-M6

# clock wires priced as M5 (19 ohm/um): the platform's 51 ohm/um overstates the tree
set_wire_rc -clock -layer M5

# each macro is clocked through a clock gate of its own. the tree builder would put the gates
# on a tree of their own, clocked well ahead of the registers, which costs hold buffers on
# every macro input. the gates' clock pins are taken off and hung on the register tree once
# it stands
set macro_gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set gate [[[$inst findITerm clk] getNet] getFirstOutput]
    set pin [[$gate getInst] findITerm CLK]
    dict set macro_gates [[$gate getInst] getName] [list [$inst getName] [$pin getNet]]
    $pin disconnect
  }
}

clock_tree_synthesis -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx12_ASAP7_75t_L \
  -max_skew 20 -max_slew 50 -sink_clustering_size 20 -sink_clustering_max_diameter 40

# a macro's clock pin loads 25 fF, as much as a whole leaf of registers, so each macro's gate
# is sized up, moved beside the pin and fed from the level above the register leaves. the
# gate then stands in for a leaf buffer. an ICGx4 there clocked the macros 11 to 20 ps after
# the registers' mean at FF and 25 to 36 ps at SS, which costs hold cells on the macro
# inputs, so the gate is the largest and fastest one
proc tree_leaves {net} {
  set leaves {}
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[string match BUF* [$master getName]]} {
      foreach out [[$iterm getInst] getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend leaves {*}[tree_leaves [$out getNet]]
        }
      }
    } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
      incr registers
    }
  }
  if {$registers > 0} {
    lappend leaves $net
  }
  return $leaves
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
}

set gate_master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_SL]
dict for {name entry} $macro_gates {
  lassign $entry macro net
  set gate [[ord::get_db_block] findInst $name]
  lassign [[[[ord::get_db_block] findInst $macro] findITerm clk] getAvgXY] -> x y
  set best ""
  foreach leaf [tree_leaves $net] {
    set parent [input_net [[$leaf getFirstOutput] getInst]]
    set box [[[$parent getFirstOutput] getInst] getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $parent
      set best_distance $distance
    }
  }
  $gate swapMaster $gate_master
  $gate setLocation [expr {$x - [$gate_master getWidth]}] [expr {$y - [$gate_master getHeight] / 2}]
  [$gate findITerm CLK] connect $best
  $gate setDoNotTouch 1
  puts "clock: $macro behind $name on [$best getName], [format %.1f [expr {$best_distance / 1000.0}]] um from its driver"
}
detailed_placement

# chains in the order of the tree, so that few links cross from one leaf to another
scan_restitch scan_in scan_out
save_stage tree

estimate_parasitics -placement
report_clock_tree tree

# port budgets count from the mean arrival of the tree just built
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

repair_timing -setup -setup_margin 10
repair_hold 5
detailed_placement
check_placement

estimate_parasitics -placement
report_stage cts
report_clock_tree cts
check_spares cts
save_stage cts
puts "stage cts: [format %.1f [sta::worst_slack -max]] ps"
