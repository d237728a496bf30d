# clock tree delay inside a hardened block by its timing view: the min_clock_tree_path and
# max_clock_tree_path tables of its clock pin, rising, at the slew that reaches the pin
proc block_insertion {lib_file pin slew} {
  set channel [open $lib_file]
  set text [read $channel]
  close $channel
  set templates {}
  foreach {-> name index} [regexp -all -inline {lu_table_template\((\w+)\)\s*\{[^\}]*?index_1\("([^"]*)"\)} $text] {
    dict set templates $name [split $index ,]
  }
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    error "blocks: no pin $pin in $lib_file"
  }
  set found {}
  foreach type {min max} {
    set pattern [string map [list TYPE $type] {timing_type : TYPE_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)}]
    if {![regexp -start $start $pattern $text -> template values]} {
      error "blocks: no ${type}_clock_tree_path on $pin in $lib_file"
    }
    lappend found [interpolate [dict get $templates $template] [split $values ,] $slew]
  }
  return $found
}

proc interpolate {index values x} {
  set last [expr {[llength $index] - 2}]
  for {set k 0} {$k < $last && $x > [lindex $index [expr {$k + 1}]]} {incr k} {}
  lassign [lrange $index $k [expr {$k + 1}]] x0 x1
  lassign [lrange $values $k [expr {$k + 1}]] y0 y1
  expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}
}

# clock arrival at a pin, midway between early and late, and the late rising slew there
proc pin_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "blocks: no clock arrival at $pin in $corner"
  }
  expr {($early + $late) / 2}
}

proc pin_slew {pin corner} {
  with_output_to_variable text {
    report_checks -scene $corner -path_delay max -from [get_pins $pin] -format full_clock_expanded \
      -fields slew -digits 3
  }
  if {![regexp -line "^\\s*(\[0-9.\]+)\\s+\[0-9.\]+\\s+\[0-9.\]+ \\^ [string map {[ \\[ ] \\] . \\.} $pin] " $text -> slew]} {
    error "blocks: no slew at $pin in $corner"
  }
  return $slew
}

# for each instance of a hardened block, the clock arrival of the registers across its pins less
# that of the block's own registers (its clock pin's arrival and the insertion of its view, the
# least, the most and midway), by corner and by the module of the register. views maps each
# corner to the block's timing view
proc report_block_boundaries {name master views clock_pin} {
  set block [ord::get_db_block]
  set out [open $::reports/${name}_boundary.txt w]
  set instances [lsort -dictionary [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq $master ? [$inst getName] : [continue]}
  }]]
  foreach corner [dict keys $views] {
    set arrivals [register_arrivals $corner]
    set worst 0
    foreach instance $instances {
      set pin $instance/$clock_pin
      set slew [pin_slew $pin $corner]
      set at [pin_arrival $pin $corner]
      lassign [block_insertion [dict get $views $corner] $clock_pin $slew] least most
      set inside [expr {$at + ($least + $most) / 2}]
      set partners {}
      foreach iterm [[$block findInst $instance] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        set flops [expr {[$iterm isInputSignal] ? [list [driving_flop $net]] : [flops_after $net]}]
        foreach flop $flops {
          if {$flop ne "" && [dict exists $arrivals [$flop getName]]} {
            regexp {^([a-z_]+?)\d*\.} [$flop getName] -> module
            dict set partners $module [$flop getName] [expr {[dict get $arrivals [$flop getName]] - $inside}]
          }
        }
      }
      set line [format "boundary %s %s: clock pin %.1f ps at %.1f ps slew, insertion %.1f to %.1f, registers inside at %.1f ps" \
        $instance $corner $at $slew $least $most $inside]
      puts $out $line
      puts $line
      dict for {module registers} $partners {
        set times [dict values $registers]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        set worst [expr {max($worst, abs($low), abs($high))}]
        set line [format "boundary %s %s: %d %s registers %+.1f ps on average, %+.1f to %+.1f" \
          $instance $corner [llength $times] $module $mean $low $high]
        puts $out $line
        puts $line
      }
    }
    set line [format "boundary %s: worst %.1f ps between a register and the block's registers' midway arrival" $corner $worst]
    puts $out $line
    puts $line
  }
  close $out
}

# the slices' registers are clocked, on average, at the pin's arrival and the mean insertion
# that the slice's views session measured from an ideal edge. the view's own tables, midway
# between the least and the most, put the mean 13 ps late and the top's registers after it,
# which flat timing showed as 9 ps less hold on the header inputs at FF. the view's change of
# insertion with the slew at the pin is added
proc slice_register_arrival {slice corner} {
  set pin u_slice$slice/clk
  set view $::env(SLICE_VIEW_DIR)/ecmp_slice_$corner.lib
  set channel [open $::env(SLICE_VIEW_DIR)/ecmp_slice_$corner.insertion]
  set mean [string trim [read $channel]]
  close $channel
  set at_slew [block_insertion $view clk [pin_slew $pin $corner]]
  set ideal [block_insertion $view clk 0]
  set slew_delay [expr {([lindex $at_slew 0] + [lindex $at_slew 1] - [lindex $ideal 0] - [lindex $ideal 1]) / 2}]
  expr {[pin_arrival $pin $corner] + $mean + $slew_delay}
}
