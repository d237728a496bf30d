source $::env(FLOW_DIR)/setup.tcl
source [file dirname [info script]]/../common/metal_eco.tcl

# the base's DEF, into which the routed nets are spliced at the end
set base $::env(ECO_BASE)
read_def $base.def

source $::env(ECO_EDITS)
set changed [apply_edits $eco_edits]
set block [ord::get_db_block]
foreach name $changed {
  set net [$block findNet $name]
  set layers [wire_layers $net]
  puts "eco1: net $name, [llength [$net getITerms]] pins, base wire [expr {[dict size $layers] ? $layers : {none}}]"
  if {[llength [dict filter $layers key {M[56]} V4 V5]]} {
    puts "eco1: net $name had M5 or M6 wires in the base"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > 4} {
          error "eco1: net $name reaches the port [$bterm getName] on [[$box getTechLayer] getName], above M4"
        }
      }
    }
  }
}

# the ECO's wires stay on M2 to M4, M1 for pin access, and every other net is held as it is
set held [hold_nets $changed]
puts "eco1: [llength $changed] nets to route, $held held"
set_routing_layers -signal M2-M4 -clock M2-M4
global_route -verbose -congestion_report_file $reports/eco1_congestion.rpt
detailed_route -bottom_routing_layer M2 -top_routing_layer M4 -output_drc $reports/eco1_drc.rpt

set routed 0
foreach name $changed {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL"} {
    continue
  }
  incr routed
  set layers [wire_layers $net]
  puts "eco1: net $name routed on $layers"
  foreach layer [dict keys $layers] {
    if {$layer ni {M1 V1 M2 V2 M3 V3 M4}} {
      error "eco1: net $name routed on $layer"
    }
  }
}
puts "eco1: $routed nets routed"

# the routed nets' wiring goes into the base's DEF, whose other nets keep their wires as they are
write_def $build/eco1_scratch.def
set spliced [splice_nets $base.def $build/eco1_scratch.def $changed $build/final.def]
puts "eco1: $spliced base nets rewired, [expr {[llength $changed] - $spliced}] added"
