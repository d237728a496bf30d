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
  -sink_clustering_size 20 -sink_clustering_max_diameter 40 {*}$tree_options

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

# the tree builder puts its root in the middle of the first level, 77 um of wire from the clk
# pin. a timing view lumps that wire's capacitance at the pin, where flat timing sees the
# wire's resistance ahead of it, and the views then read hold up to 2.8 ps optimistic. a root
# buffer beside the pin now drives the wire, so the pin loads one buffer input, and the tree
# below is kept as built, with its skew
set block [ord::get_db_block]
set pin_box [[$block findBTerm clk] getBBox]
set core [$block getCoreArea]
set root_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set root_x [expr {min(max($pin_x - [$root_master getWidth] / 2, [$core xMin]), [$core xMax] - [$root_master getWidth])}]
set root_y [expr {min(max($pin_y - [$root_master getHeight] / 2, [$core yMin]), [$core yMax] - [$root_master getHeight])}]
set root [insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net clk -location [list [expr {$root_x / 1000.0}] [expr {$root_y / 1000.0}]] \
  -buffer_name clkbuf_pin -net_name clknet_pin]
set root_inst [$block findInst [get_full_name $root]]
$root_inst setDoNotTouch 1

# insert_buffer numbers the names it is given
$root_inst rename clkbuf_pin_clk
[[$root_inst findITerm Y] getNet] rename clknet_pin_clk

# the wire from the pin buffer to the old root keeps the root's spacing rule
set rule [[$block findNet clk] getNonDefaultRule]
set root_net [[$root_inst findITerm Y] getNet]
if {$rule ne "NULL"} {
  $root_net setNonDefaultRule $rule
}
detailed_placement
set box [$root_inst getBBox]
set pin_distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
puts "clock: root [$root_inst getName] on [$root_net getName], [format %.1f [expr {$pin_distance / 1000.0}]] um from the clk pin"

# chains in the order of the tree, so that few links cross from one leaf to another
scan_restitch scan_in scan_out
save_stage tree

estimate_parasitics -placement
report_clock_tree tree

# port budgets count from the mean arrival of the tree just built
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
walker_reserve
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
