set corners {ss ff}
source $::env(FLOW_DIR)/setup.tcl
source [file dirname [info script]]/../common/scan.tcl
source [file dirname [info script]]/../common/reports.tcl
source [file dirname [info script]]/../common/blocks.tcl
load_stage place

set_dont_use $::env(PNR_DONT_USE)

# clock nets that reach no register or block, the trunk and the upper levels of the trees, on
# M6 and M7 alone, so that their routes, and the balance, do not change with what is routed
# around them. route and eco hold the same range
set_routing_layers -signal M2-M7 -clock M6-M7

# estimates follow the extraction rules where the router allows it. by the platform's layer
# values the tree came out up to 47 ps slower than extracted, and the stations' branches twice
# as much as the slices'
follow_extraction_rules $platform/rcx_patterns.rules

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  expr {$value / double($::dbu)}
}

# the regions placed the stations, the engine and the ring node. from here on they would only
# keep the tree's buffers and the hold padding out of the spine
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# the middle of the west strip's, the spine's and the east strip's rows
set spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set spans [list [um [$box xMin]] [um [$box xMax]]] 1
}
set columns {}
foreach span [lsort -real -index 0 [dict keys $spans]] {
  lappend columns [expr {([lindex $span 0] + [lindex $span 1]) / 2}]
}
lassign $columns west_x spine_x east_x

# slice rows from north (0) to south (3), each row's band reaching halfway into the channels
set bottoms {}
set tops {}
for {set row 0} {$row < 4} {incr row} {
  set box [[$block findInst u_slice$row] getBBox]
  lappend bottoms [um [$box yMin]]
  lappend tops [um [$box yMax]]
}
proc row_of {y} {
  for {set row 0} {$row < 3} {incr row} {
    if {$y >= ([lindex $::bottoms $row] + [lindex $::tops [expr {$row + 1}]]) / 2} {
      return $row
    }
  }
  return 3
}
proc column_of {x} {
  set distances [lmap column $::columns {expr {abs($x - $column)}}]
  lindex {west spine east} [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
}
proc centre_of {inst} {
  set box [$inst getBBox]
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set clock_cell BUFx12_ASAP7_75t_L
set clock_master [[ord::get_db] findMaster $clock_cell]
proc clock_buffer {name x y input {cell ""}} {
  set master [expr {$cell eq "" ? $::clock_master : [[ord::get_db] findMaster $cell]}]
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  return $net
}

proc move_to {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# the trunk runs from the port at the foot of the spine to its centre, and from there by equal
# ways to the gap in the middle of each half, between rows 3 and 2 and between rows 1 and 0.
# equal ways keep the halves balanced under any error of the wire estimates: a trunk straight
# up to each half's gap, in three BUFx24 stages, was 8 ps shorter at FF, but sign-off's
# extraction made its 120 um stages 7 ps slower each than the layout's, and the north half's
# stations then came 10 ps late
set clk_net [[$block findBTerm clk] getNet]
set sinks [$clk_net getITerms]
set root [clock_buffer clk_root $spine_x 1.5 $clk_net]
set center_y [expr {([lindex $tops 2] + [lindex $bottoms 1]) / 2}]
set trunk [clock_buffer clk_trunk_1 $spine_x [expr {1.5 + ($center_y - 1.5) / 3}] $root]
set trunk [clock_buffer clk_trunk_2 $spine_x [expr {1.5 + 2 * ($center_y - 1.5) / 3}] $trunk]

# in each half the node at the gap splits into the slice branch and the register branch. the
# slice branch reaches the four clock pins of the half by equal ways. the register branch runs
# through a delay line, which sets the registers behind the slices' own insertion, then through
# the gap to a node in each strip and along the strips and the spine to a tap in the middle of
# each row
set taps {}
foreach {half rows} {south {3 2} north {1 0}} {
  lassign $rows low high
  set gap_y [expr {([lindex $tops $low] + [lindex $bottoms $high]) / 2}]
  set center [clock_buffer clk_center_$half $spine_x $center_y $trunk]
  set node [clock_buffer clk_node_$half $spine_x $gap_y $center]

  set pin_heights {}
  foreach row $rows {
    lassign [[[$block findInst u_slice$row] findITerm clk] getAvgXY] -> x y
    lappend pin_heights [um $y]
  }
  set slices [clock_buffer clk_slices_$half $spine_x [expr {([lindex $pin_heights 0] + [lindex $pin_heights 1]) / 2}] $node]
  foreach row $rows height $pin_heights {
    set pins [clock_buffer clk_slices_$row $spine_x $height $slices]
    foreach slice [list $row [expr {$row + 4}]] {
      move_to [[$block findInst u_slice$slice] findITerm clk] $pins
    }
  }

  set line [clock_buffer clk_line_$half $spine_x $gap_y $node]
  foreach column {west spine east} x $columns {
    if {$column eq "spine"} {
      set feed [clock_buffer clk_feed_${half}_$column $spine_x $gap_y $line]
    } else {
      set drive [clock_buffer clk_drive_${half}_$column $spine_x $gap_y $line]
      set feed [clock_buffer clk_feed_${half}_$column $x $gap_y $drive]
    }
    foreach row $rows {
      set middle [expr {([lindex $bottoms $row] + [lindex $tops $row]) / 2}]
      dict set taps $column $row [clock_buffer clk_tap_${column}_$row $x $middle $feed]
    }
  }
}

# each station's clock gate moves to its tap, and the tap feeds the gate and, through a buffer
# of its own, the station's free-running registers, so that these can be delayed to the gated
# ones without touching the gate
set gated {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    dict set gated [$inst getName] [[$inst findITerm GCLK] getNet]
  }
}
set free {}
dict for {column rows} $taps {
  dict for {row net} $rows {
    if {$column ne "spine"} {
      lassign [centre_of [[$net getFirstOutput] getInst]] x y
      dict set free $column $row [clock_buffer clk_free_${column}_$row $x $y $net]
    }
  }
}

set counts {}
foreach iterm $sinks {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  lassign [centre_of $inst] x y
  set column [column_of $x]
  set row [row_of $y]
  if {$column eq "spine"} {
    move_to $iterm [dict get $taps $column $row]
  } elseif {[string match ICG* [[$inst getMaster] getName]]} {
    move_to $iterm [dict get $taps $column $row]
    set tap [[[dict get $taps $column $row] getFirstOutput] getInst]
    $inst setLocation {*}[$tap getLocation]
  } else {
    move_to $iterm [dict get $free $column $row]
  }
  dict incr counts "$column $row"
}
if {[llength [$clk_net getITerms]] != 1} {
  error "cts: [expr {[llength [$clk_net getITerms]] - 1}] sinks left on the clock port"
}
dict for {tap count} $counts {
  puts "clock: tap $tap, $count sinks"
}
detailed_placement

# trees below the taps, the free buffers and the gates, and the ring clock's own
set tree_nets {}
dict for {column rows} $taps {
  dict for {row net} $rows {
    if {$column eq "spine"} {
      lappend tree_nets [$net getName]
    } else {
      lappend tree_nets [[dict get $free $column $row] getName]
    }
  }
}
dict for {name net} $gated {
  lappend tree_nets [$net getName]
}
lappend tree_nets ring_clk
clock_tree_synthesis -clk_nets $tree_nets -buf_list $clock_cell -root_buf $clock_cell \
  -sink_clustering_size 20 -sink_clustering_max_diameter 40 {*}$tree_options
detailed_placement
estimate_parasitics -placement

# registers of clk by the net at the root of their tree: the free buffers and the gates of the
# stations, and the spine's taps
set roots {}
dict for {column rows} $taps {
  dict for {row net} $rows {
    if {$column eq "spine"} {
      dict set roots [$net getName] [list $column $row tap]
    } else {
      dict set roots [[dict get $free $column $row] getName] [list $column $row free]
    }
  }
}
dict for {name net} $gated {
  lassign [centre_of [$block findInst $name]] x y
  dict set roots [$net getName] [list [column_of $x] [row_of $y] gated]
}

proc tree_group {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {![dict exists $::roots [$net getName]]} {
    set driver [[$net getFirstOutput] getInst]
    set net [[$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]] getNet]
  }
  dict get $::roots [$net getName]
}

proc group_means {} {
  set block [ord::get_db_block]
  set means {}
  foreach corner $::corners {
    set times {}
    dict for {name time} [register_arrivals $corner] {
      dict lappend times [tree_group [$block findInst $name]] $time
    }
    dict for {group values} $times {
      dict set means $group $corner [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
  }
  return $means
}

# the delay of each buffer size, inserted once ahead of a spine tap at each corner and taken
# back. a delay is made of clock cells and at most one buffer of another size, in steps of a
# few ps
set delay_cells [lmap size {2 3 4 6f 8 10 12 16f 24} {format BUFx%s_ASAP7_75t_L $size}]
proc cell_delay {cell} {
  set pin clk_tap_spine_0/Y
  set before [lmap corner $::corners {pin_arrival $pin $corner}]
  set load [get_pins clk_tap_spine_0/A]
  set net [pin_net $load]
  insert_buffer -buffer_cell $cell -load_pins $load -buffer_name clk_trial -net_name clk_trial_net
  estimate_parasitics -placement
  set after [lmap corner $::corners {pin_arrival $pin $corner}]
  remove_inserted_buffers $load $net
  estimate_parasitics -placement
  lmap a $after b $before {expr {$a - $b}}
}
set delays {}
foreach cell $delay_cells {
  dict set delays $cell [cell_delay $cell]
  puts "clock: $cell adds [lmap delay [dict get $delays $cell] {format %.1f $delay}] ps"
}

proc plan_delay {plan} {
  lassign $plan count extras
  set totals [lmap step [dict get $::delays $::clock_cell] {expr {$count * $step}}]
  foreach extra $extras {
    set totals [lmap total $totals more [dict get $::delays $extra] {expr {$total + $more}}]
  }
  return $totals
}

# the chain whose worse error over the corners is least, an error at SS counting a third as
# much: the header inputs' hold at FF is what the balance buys. up to two buffers of other sizes
# fit the ratio of the SS and FF delays, which differs by size
set plan_weights [lmap corner $corners {expr {$corner eq "ss" ? 1.0 / 3 : 1.0}}]
proc delay_plan {needs} {
  set choices {{}}
  foreach first $::delay_cells {
    lappend choices [list $first]
    foreach second [lrange $::delay_cells [lsearch $::delay_cells $first] end] {
      lappend choices [list $first $second]
    }
  }
  set best [list 0 {} [tcl::mathfunc::max {*}[lmap need $needs weight $::plan_weights {expr {$weight * abs($need)}}]]]
  for {set count 0} {$count <= 12} {incr count} {
    foreach extras $choices {
      set error 0
      foreach need $needs total [plan_delay [list $count $extras]] weight $::plan_weights {
        set error [expr {max($error, $weight * abs($need - $total))}]
      }
      if {$error < [lindex $best 2] - 0.01} {
        set best [list $count $extras $error]
      }
    }
  }
  return $best
}

proc delay_pin {pin plan name} {
  lassign $plan count extras
  lassign [centre_of [[ord::get_db_block] findInst [file dirname $pin]]] x y
  set cells [concat [lrepeat $count $::clock_cell] $extras]
  foreach cell $cells {
    insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] -location [list $x $y] \
      -buffer_name $name -net_name ${name}_net
  }
  return [llength $cells]
}

proc group_pin {group} {
  lassign $group column row kind
  if {$kind eq "gated"} {
    dict for {name net} $::gated {
      if {[dict get $::roots [$net getName]] eq $group} {
        return $name/CLK
      }
    }
  }
  return clk_${kind}_${column}_$row/A
}

# the balance is measured on global routes, which place the long wires on their layers
global_route -congestion_report_file $reports/tree_congestion.rpt
estimate_parasitics -global_routing

proc reroute {} {
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# everything is delayed to the latest of the slices' registers and the groups of top
# registers. each half's line gives its groups what they all need, and each group's own chain
# the rest. the later rounds mend what the earlier left, until the groups lie within 2 ps
# of their goals at FF
# the header stations' data registers, the gated groups of the strips, aim header_lead_ff
# ahead of the target at FF, and at SS by as much more as the target is longer there. a
# header input's hold runs from the reference register to its station, so an earlier station
# needs less padding, but the reference is one of these registers and moves with them, and
# the inputs gain only about a quarter of the lead. the stations' outputs to the slices lose
# all of it
set header_lead_ff 10.0
proc group_goal {group} {
  if {[lindex $group 2] ne "gated"} {
    return $::target
  }
  set ff [lindex $::target [lsearch $::corners ff]]
  lmap goal $::target {expr {$goal - $::header_lead_ff * $goal / $ff}}
}
set halves {south {3 2} north {1 0}}
foreach round {1 2 3 4} {
  set means [group_means]
  if {$round == 1} {
    dict for {group values} $means {
      puts "clock: before balance $group [dict map {corner time} $values {format %.1f $time}] ps"
    }
  }
  puts "clock: round $round, groups [lmap corner $corners {format %.1f-%.1f [tcl::mathfunc::min {*}[dict values [dict map {group values} $means {dict get $values $corner}]]] [tcl::mathfunc::max {*}[dict values [dict map {group values} $means {dict get $values $corner}]]]}] ps"
  set inside {}
  dict for {half rows} $halves {
    dict set inside $half [lmap corner $corners {
      mean [concat {*}[lmap row $rows {list [slice_register_arrival $row $corner] \
        [slice_register_arrival [expr {$row + 4}] $corner]}]]
    }]
  }
  # the target stays that of the first round, since a chain that overshoots would otherwise
  # raise it, and every other group after it, in each round
  # the free branches of the strips, which clock no header register, are left out of it: one of
  # them came out 16 ps after every other group at FF, and all would have been delayed to it
  if {$round == 1} {
    set leading [dict filter $means script {group values} {expr {[lindex $group 2] ne "free"}}]
    set target [lmap corner $corners k [lsearch -all $corners *] {
      tcl::mathfunc::max {*}[dict values [dict map {group values} $leading {dict get $values $corner}]] \
        {*}[lmap {half values} $inside {lindex $values $k}]
    }]
  }
  puts "clock: round $round, target [lmap time $target {format %.1f $time}] ps, slices [dict map {half values} $inside {lmap time $values {format %.1f $time}}]"
  # the spread of the groups and slices about their own goals
  set spread [lmap corner $corners k [lsearch -all $corners *] {
    set errors [concat [dict values [dict map {group values} $means {
      expr {[dict get $values $corner] - [lindex [group_goal $group] $k]}}]] \
      [lmap {half values} $inside {expr {[lindex $values $k] - [lindex $target $k]}}]]
    expr {[tcl::mathfunc::max {*}$errors] - [tcl::mathfunc::min {*}$errors]}
  }]
  puts "clock: round $round, spread [lmap time $spread {format %.1f $time}] ps"
  if {$round > 1 && [lindex $spread [lsearch $corners ff]] < 2.0} {
    break
  }

  # the first round aims short, because a chain inserted far from where its cells were
  # measured comes out slower, and a group that overshoots can't be brought back
  set share [expr {$round == 1 ? 0.85 : 1.0}]
  global_route -start_incremental
  set added 0
  dict for {half rows} $halves {
    set plan [delay_plan [lmap goal $target time [dict get $inside $half] {expr {$share * ($goal - $time)}}]]
    if {[lindex $plan 2] < 1.0 || [lindex $plan 0] > 0 || [llength [lindex $plan 1]] > 0} {
      incr added [delay_pin clk_slices_$half/A $plan clk_balance_slices_$half]
    }

    set needs {}
    dict for {group values} $means {
      if {[lindex $group 1] in $rows} {
        dict set needs $group [lmap goal [group_goal $group] corner $corners {expr {$share * ($goal - [dict get $values $corner])}}]
      }
    }
    set common [lmap corner $corners k [lsearch -all $corners *] {
      tcl::mathfunc::min {*}[lmap need [dict values $needs] {lindex $need $k}]
    }]
    set plan [delay_plan $common]
    incr added [delay_pin clk_line_$half/A $plan clk_balance_line_$half]
    set given [plan_delay $plan]
    dict for {group need} $needs {
      set plan [delay_plan [lmap n $need g $given {expr {$n - $g}}]]
      incr added [delay_pin [group_pin $group] $plan clk_balance_[join $group _]]
    }
  }
  reroute
  puts "clock: round $round, $added buffers"
}
# the chains move a group in steps of 8 ps at FF at the least, so each group is trimmed by the
# size of the buffer at its root: the tap of a strip row for its gated registers, then the
# free-running branch's own buffer, and the tap of each spine row. a few registers of a group
# stand for all of it, since a size moves them alike
set samples {}
dict for {name time} [register_arrivals [lindex $corners 0]] {
  set group [tree_group [$block findInst $name]]
  if {![dict exists $samples $group] || [llength [dict get $samples $group]] < 6} {
    dict lappend samples $group $name/CLK
  }
}
proc sample_error {group} {
  set error 0
  foreach corner $::corners weight $::plan_weights goal [group_goal $group] {
    set times [lmap pin [dict get $::samples $group] {pin_arrival $pin $corner}]
    set error [expr {$error + $weight * abs([mean $times] - $goal)}]
  }
  return $error
}
proc trim {inst_name group} {
  set inst [[ord::get_db_block] findInst $inst_name]
  set best [[$inst getMaster] getName]
  set best_error [sample_error $group]
  foreach size {6f 8 10 12 16f 24} {
    set cell BUFx${size}_ASAP7_75t_L
    $inst swapMaster [[ord::get_db] findMaster $cell]
    set error [sample_error $group]
    if {$error < $best_error - 0.1} {
      set best $cell
      set best_error $error
    }
  }
  $inst swapMaster [[ord::get_db] findMaster $best]
  puts "clock: trim $inst_name to $best for $group, weighted error [format %.1f $best_error] ps"
}
foreach column {west east} {
  foreach row {0 1 2 3} {
    trim clk_tap_${column}_$row [list $column $row gated]
    trim clk_free_${column}_$row [list $column $row free]
  }
}
foreach row {0 1 2 3} {
  trim clk_tap_spine_$row [list spine $row tap]
}
detailed_placement
estimate_parasitics -global_routing

set means [group_means]
dict for {group values} $means {
  puts "clock: $group [dict map {corner time} $values {format %.1f $time}] ps"
}

# the trunk and the balance stay as built
foreach inst [$block getInsts] {
  if {[string match clk_* [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
check_placement

# chains in the order of the tree, so that few links cross from one leaf to another
scan_restitch scan_in scan_out
detailed_placement
save_stage tree
report_clock_tree tree
set views {}
foreach corner $corners {
  dict set views $corner $::env(SLICE_VIEW_DIR)/ecmp_slice_$corner.lib
}
report_block_boundaries tree ecmp_slice $views clk

# port budgets count from the mean arrival of the tree just built
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -global_routing
report_stage tree

# repair on the global routes too
global_route -start_incremental
repair_timing -setup -setup_margin 10
# the header and grant inputs are padded on the full global routes of the next stage. padded
# here, on the tree's routes, 1,172 of them came out short there and took a second cell
set header_inputs [get_ports {hdr*_valid hdr*_data[*] slot*_grant}]
set_false_path -hold -from $header_inputs
repair_hold 2
unset_path_exceptions -hold -from $header_inputs
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $reports/cts_congestion.rpt

estimate_parasitics -global_routing
report_stage cts
report_clock_tree cts
report_block_boundaries cts ecmp_slice $views clk
check_spares cts
save_stage cts
puts "stage cts: [format %.1f [sta::worst_slack -max]] ps"
