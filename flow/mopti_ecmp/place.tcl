source $::env(FLOW_DIR)/setup.tcl
source [file dirname [info script]]/../common/scan.tcl
source [file dirname [info script]]/../common/reports.tcl
load_stage pdn

set_dont_use $::env(PNR_DONT_USE)
set_routing_layers -signal M2-M7 -clock M2-M7

# first placement, then the chains of the stations, the engine and the ring node by location.
# the slices' chains 0 to 31 are wired in the netlist
global_placement -timing_driven -density 0.6
set chains {}
for {set p 0} {$p < 8} {incr p} {
  dict set chains [expr {32 + $p}] [list u_header_station$p.* u_result_station$p.*]
}
dict set chains 40 {u_update_engine.* u_core_reset.*}
dict set chains 41 {u_ring_node.*}
scan_stitch_named $chains scan_in scan_out

# port buffers and electrical repair, which also gives scan_en its buffer tree. the 5,200 or
# so port buffers are RVT: the port paths have time to spare, and the default (SLVT) would put
# near a third of the cells on SLVT
estimate_parasitics -placement
buffer_ports -buffer_cell BUFx2_ASAP7_75t_R
insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net scan_en -buffer_name scan_en_port_buffer -net_name scan_en_buffered

# scan wires to the slices
proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]
}

proc is_repeater {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

# the cells that a net feeds, other than the slice pin
proc net_loads {net iterm} {
  set loads {}
  foreach load [$net getITerms] {
    if {$load ne $iterm && [$load isInputSignal]} {
      lappend loads [$load getInst]
    }
  }
  return $loads
}

proc plan_scan_wire {iterm cell step} {
  set inbound [$iterm isInputSignal]

  # the buffers that placement and the port repair put on the wire go
  while 1 {
    set net [$iterm getNet]
    if {$inbound} {
      set driver [$net getFirstOutput]
      set next [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
    } else {
      set loads [net_loads $net $iterm]
      set next [expr {[llength $loads] == 1 ? [lindex $loads 0] : "NULL"}]
    }
    if {$next eq "NULL" || ![is_repeater $next]} {
      break
    }
    remove_buffers [get_cells [$next getName]]
  }
  set net [$iterm getNet]
  if {[llength [$net getBTerms]] != 1 || [llength [$net getITerms]] != 1} {
    error "scan: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not wired to a port alone"
  }
  set bterm [lindex [$net getBTerms] 0]

  # repeaters from the driving end on, each inserted at the loading end of the wire. a scan
  # output also gets one at its port, whose load of 10 fF took the edge of the last step to 133 ps
  if {$inbound} {
    lassign [centre [$bterm getBBox]] from_x from_y
    lassign [centre [$iterm getBBox]] to_x to_y
  } else {
    lassign [centre [$iterm getBBox]] from_x from_y
    lassign [centre [$bterm getBBox]] to_x to_y
  }
  set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  set steps [expr {max(1, int(ceil($length / $step)))}]
  set count [expr {$inbound ? $steps : $steps + 1}]
  for {set k 0} {$k < $count} {incr k} {
    set share [expr {double($k) / $steps}]
    set location [list [expr {$from_x + ($to_x - $from_x) * $share}] [expr {$from_y + ($to_y - $from_y) * $share}]]
    set load_net [expr {$inbound ? [$iterm getNet] : [$bterm getNet]}]
    insert_buffer -buffer_cell $cell -net [$load_net getName] -location $location \
      -buffer_name scan_wire -net_name scan_wire_net
  }

  # every net and repeater of the wire, kept as planned
  set cells {}
  set net [expr {$inbound ? [$bterm getNet] : [$iterm getNet]}]
  while 1 {
    set_dont_touch [get_nets [$net getName]]
    set loads [net_loads $net $iterm]
    set load_pin [expr {[llength $loads] == 1 ? [[lindex $loads 0] findITerm A] : ($inbound ? $iterm : $bterm)}]
    set driver_pin [expr {[$net getFirstOutput] ne "NULL" ? [$net getFirstOutput] : $bterm}]
    lassign [centre [$driver_pin getBBox]] x1 y1
    lassign [centre [$load_pin getBBox]] x2 y2
    if {abs($x2 - $x1) + abs($y2 - $y1) > $step / 4} {
      assign_ndr -ndr scan_wire -net [$net getName]
    }
    if {[llength $loads] != 1} {
      break
    }
    set repeater [lindex $loads 0]
    lappend cells [$repeater getName]
    set_dont_touch [get_cells [$repeater getName]]
    set net [[$repeater findITerm Y] getNet]
  }
  if {[llength $cells] != $count} {
    error "scan: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has [llength $cells] repeaters, $count planned"
  }
  return [list $length $count]
}

# the wires between the scan ports and the slices get repeaters of one size at even steps, on
# wires of twice the width, and the repairs leave them alone. left to the repairs, the wires to
# the northern slices took up to 20 buffers and 880 ps at SS, most of them cures of the edges
# into the slices, which no limit asks for. the double width took the wire to u_slice0 from 418
# to 296 ps at SS on the global routes. the short ends at the pins keep the usual width, since a
# wide one was led round the crowd of slice pins and loaded the slice's weak scan_out driver
create_ndr -name scan_wire -width *2

set wires {}
for {set s 0} {$s < 8} {incr s} {
  set inst [[ord::get_db_block] findInst u_slice$s]
  foreach iterm [$inst getITerms] {
    if {[regexp {^scan_(in|out)\[} [[$iterm getMTerm] getName]]} {
      dict set wires [$inst getName]/[[$iterm getMTerm] getName] [plan_scan_wire $iterm BUFx4f_ASAP7_75t_R 90.0]
    }
  }
}
set longest [lindex [lsort -real -index 1 [lmap {pin plan} $wires {list $pin [lindex $plan 0]}]] end]
puts "scan: [dict size $wires] wires to the slices, [tcl::mathop::+ {*}[lmap plan [dict values $wires] {lindex $plan 1}]] repeaters, longest [lindex $longest 0] at [format %.1f [lindex $longest 1]] um"

repair_design
detailed_placement
check_placement

# spare groups at most 23 um apart, each within 19 um of every place of its rows, in the
# free places that the legalized cells leave
place_spares 23 19
check_placement

estimate_parasitics -placement
report_stage place
report_fanout_tree scan_en

# how far the registers across each slice pin sit from it, by module: the stations beside
# their slice, the engine's copies and the reset registers by its inner edge
set distances {}
for {set s 0} {$s < 8} {incr s} {
  foreach iterm [[[ord::get_db_block] findInst u_slice$s] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set flops [expr {[$iterm isInputSignal] ? [list [driving_flop $net]] : [flops_after $net]}]
    lassign [centre [$iterm getBBox]] pin_x pin_y
    foreach flop $flops {
      if {$flop eq ""} {
        continue
      }
      lassign [centre [$flop getBBox]] x y
      regexp {^([a-z_]+?)\d*\.} [$flop getName] -> module
      dict lappend distances $module [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    }
  }
}
set out [open $reports/place_neighbours.txt w]
dict for {module values} $distances {
  set values [lsort -real $values]
  set line [format "neighbours %s: %d registers, median %.1f um, worst %.1f um from their slice pin" $module \
    [llength $values] [lindex $values [expr {[llength $values] / 2}]] [lindex $values end]]
  puts $out $line
  puts $line
}
close $out

# congestion from a global route, and the crowded places of a second one on a copy
global_route -allow_congestion -verbose -congestion_report_file $reports/place_congestion.rpt
report_crowding $reports/place_crowding.rpt

check_spares place
save_stage place
puts "stage place: [format %.1f [sta::worst_slack -max]] ps"
