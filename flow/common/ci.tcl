# checks that stop a landing
source $::env(FLOW_DIR)/setup.tcl
source [file dirname [info script]]/spares.tcl
read_db $build/place.odb
read_sdc $::env(SDC_FILE)

set failures 0
proc fail {text} {
  puts "ci fail: $text"
  incr ::failures
}

# every endpoint and input timed. CI_BOUNDED_INPUTS names inputs that a set_max_delay bounds
# in place of an input delay, such as raw asynchronous resets
check_setup -verbose > $reports/ci_setup.rpt
set report [open $reports/ci_setup.rpt]
set text [string trim [read $report]]
close $report

# the spare flops' clocks are tied low and are the only unclocked register pins allowed
if {[regexp {Warning: There are \d+ unclocked register/latch pins\.((?:\n  \S+)+)} $text whole pins]
    && [llength [lsearch -all -inline -not -glob $pins ${::spare_prefix}*_flop_*/CLK]] == 0} {
  set text [string trim [string map [list $whole ""] $text]]
}
if {[info exists ::env(CI_BOUNDED_INPUTS)]
    && [regexp {^Warning: There are \d+ input ports missing set_input_delay\.((?:\n  \S+)+)$} $text -> ports]
    && [lsort $ports] eq [lsort $::env(CI_BOUNDED_INPUTS)]} {
  set text ""
}
if {$text ne ""} {
  fail "timing setup: [lindex [split $text \n] 0]"
}

# macros: placed and fixed, inside the core, on the manufacturing grid, apart from each other
set block [ord::get_db_block]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    fail "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$grid > 0 && ($x % $grid != 0 || $y % $grid != 0)} {
    fail "macro $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    fail "macro $name is rotated ([$inst getOrient])"
  }
  foreach other $macros {
    set next [$other getBBox]
    if {[string compare $name [$other getName]] < 0
        && [$box xMin] < [$next xMax] && [$next xMin] < [$box xMax]
        && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
      fail "macros $name and [$other getName] overlap"
    }
  }
}

# supplies: every instance's supply pins on a supply net, and the grid joined
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    if {[llength [$net getBTerms]] == 0} {
      fail "supply [$net getName] has no pin"
    }
    if {[catch {check_power_grid -net [$net getName]} message]} {
      fail "supply [$net getName] is not joined: $message"
    }
  }
}

# taps: every cell within the kit's 30 um of a tap on each of its wells, which it shares
# with the row above and the row below
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    lassign [$inst getLocation] x y
    dict lappend taps $y [expr {$x + [[$inst getMaster] getWidth] / 2}]
  }
}
dict for {y xs} $taps {
  dict set taps $y [lsort -integer $xs]
}
proc tap_distance {taps y x} {
  if {![dict exists $taps $y]} {
    return 1e9
  }
  set xs [dict get $taps $y]
  set index [lsearch -sorted -integer -bisect $xs $x]
  set best 1e9
  foreach i [list $index [expr {$index + 1}]] {
    if {$i >= 0 && $i < [llength $xs]} {
      set best [expr {min($best, abs([lindex $xs $i] - $x))}]
    }
  }
  return $best
}
set row [[lindex [$block getRows] 0] getSite]
set row_height [$row getHeight]
set reach [expr {30 * [$block getDbUnitsPerMicron]}]
set far 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  lassign [$inst getLocation] x y
  set x [expr {$x + [$master getWidth] / 2}]
  set own [tap_distance $taps $y $x]
  set above [expr {min($own, [tap_distance $taps [expr {$y + $row_height}] $x])}]
  set below [expr {min($own, [tap_distance $taps [expr {$y - $row_height}] $x])}]
  if {max($above, $below) > $reach} {
    incr far
  }
}
if {$far > 0} {
  fail "$far cells lie over 30 um from a tap"
}

# scan chains: each scan input reaches its own scan output through SI and QN pins, past
# buffers and inverters and through the chains of hard blocks, and every scan flop is on
# exactly one chain
proc chain_step {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in(\[\d+\])$} [[$iterm getMTerm] getName] -> bit]} {
      set out [$inst findITerm "scan_out$bit"]
      if {$out ne "NULL" && [$out getNet] ne "NULL"} {
        lappend found {*}[chain_step [$out getNet]]
      }
    } elseif {[regexp {^(BUF|INV)} $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[chain_step [$out getNet]]
        }
      }
    }
  }
  return $found
}
set on_chain {}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> k]} {
    continue
  }
  set net [$bterm getNet]
  set length 0
  while {1} {
    set next [expr {$net eq "NULL" ? {} : [chain_step $net]}]
    if {[llength $next] != 1} {
      fail "chain $k breaks or forks after $length flops"
      break
    }
    lassign [lindex $next 0] kind item
    if {$kind eq "port"} {
      if {$item ne "scan_out\[$k\]"} {
        fail "chain $k ends at $item"
      }
      break
    }
    if {[dict exists $on_chain [$item getName]]} {
      fail "chain $k meets [$item getName] twice"
      break
    }
    dict set on_chain [$item getName] $k
    incr length
    set net [[$item findITerm QN] getNet]
  }
  puts "ci: chain $k holds $length flops"
}
if {[dict size $on_chain] != $scan_flops} {
  fail "[expr {$scan_flops - [dict size $on_chain]}] scan flops are on no chain"
}

# threshold mix: SLVT on at most 35% of the cells
set counts {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE_WELLTAP" && [regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    dict incr counts $flavour
  }
}
set share [expr {100.0 * [dict get $counts SL] / max(1, [dict get $counts L] + [dict get $counts R] + [dict get $counts SL])}]
if {$share > 35.0} {
  fail "SLVT on [format %.1f $share]% of the cells"
}

puts "ci: [llength $macros] macros, SLVT [format %.1f $share]%, $failures failures"
if {$failures > 0} {
  exit 1
}
