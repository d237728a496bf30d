source $::env(FLOW_DIR)/setup.tcl
source [file dirname [info script]]/../common/metal_eco.tcl

# the base's DEF, into which the routed nets are spliced at the end
set base $::env(ECO_BASE)
read_def $base.def

source $::env(ECO_EDITS)
set changed [apply_edits $eco_edits]
set block [ord::get_db_block]
set upper {}
foreach name $changed {
  set net [$block findNet $name]
  set layers [wire_layers $net]
  puts "eco1: net $name, [llength [$net getITerms]] pins, base wire [expr {[dict size $layers] ? $layers : {none}}]"
  if {[llength [dict filter $layers key {M[56]} V4 V5]]} {
    lappend upper $name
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
set lower [lmap name $changed {expr {$name in $upper ? [continue] : $name}}]
puts "eco1: [llength $changed] nets to route, $held held"
set_routing_layers -signal M2-M4 -clock M2-M4
global_route -verbose -congestion_report_file $reports/eco1_congestion.rpt
detailed_route -bottom_routing_layer M2 -top_routing_layer M4 -output_drc $reports/eco1_drc.rpt
check_routed $lower {M1 V1 M2 V2 M3 V3 M4}
write_def $build/eco1_scratch.def
set spliced [splice_nets $base.def $build/eco1_scratch.def $lower $build/eco1_lower.def]

# a register output that the detects read ran on M5 and M6 in the base, to loads across the
# slice, and on M2 to M4 alone it would be slower by its length. such nets are routed again up
# to M6, with the rest held, and listed where the frozen check allows it
puts "eco1: [llength $upper] nets up to M6: [join $upper]"
foreach name $upper {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
hold_nets $upper
set_routing_layers -signal M2-M6 -clock M2-M6
global_route -verbose -congestion_report_file $reports/eco1_congestion_upper.rpt
detailed_route -bottom_routing_layer M2 -top_routing_layer M6 -output_drc $reports/eco1_drc_upper.rpt
check_routed $upper {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6}
write_def $build/eco1_scratch_upper.def
incr spliced [splice_nets $build/eco1_lower.def $build/eco1_scratch_upper.def $upper $build/final.def]
puts "eco1: [llength $changed] nets routed, $spliced base nets rewired, [expr {[llength $changed] - $spliced}] added"
