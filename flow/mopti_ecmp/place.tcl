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
repair_design
detailed_placement
check_placement

estimate_parasitics -placement
report_stage place
report_fanout_tree scan_en

# how far the registers across each slice pin sit from it, by module: the stations beside
# their slice, the engine's copies and the reset registers by its inner edge
proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]
}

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
check_routability -allow_congestion -report_file $reports/place_crowding.rpt

save_stage place
puts "stage place: [format %.1f [sta::worst_slack -max]] ps"
