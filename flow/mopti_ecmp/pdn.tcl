source $::env(FLOW_DIR)/setup.tcl
read_db $build/floorplan.odb
set_supply_layer_rc

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [lmap v [[$block getCoreArea] ll] {expr {$v / double($dbu)}}] core_left core_bottom

# M7 straps of each supply every 10.752 um (168 tracks), 0.544 wide, VDD and VSS half a pitch
# apart: over each column within the slices' M6 supply pins, and one pair in the middle of each
# strip and of the spine, where the rails meet them. pdngen takes -offset as a strap's centre, so
# each strap lies half its width west of the M7 track that the offset names
set strap_width 0.544
set strap_pitch 10.752
set strap_spacing [expr {$strap_pitch / 2 - $strap_width}]
proc on_m7_track {x} {
  expr {0.016 + round(($x - 0.016) / 0.064) * 0.064}
}

proc supply_span {inst_name} {
  set left 1e9
  set right -1e9
  set inst [[ord::get_db_block] findInst $inst_name]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "POWER"} {
      continue
    }
    set box [$iterm getBBox]
    set left [expr {min($left, [$box xMin] / double($::dbu))}]
    set right [expr {max($right, [$box xMax] / double($::dbu))}]
  }
  return [list $left $right]
}

set spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set spans [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]] 1
}
set row_spans [dict keys $spans]
if {[llength $row_spans] != 3} {
  error "pdn: expected rows in two strips and the spine, found [llength $row_spans] spans"
}

define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

set strap_sets {}
foreach slice {u_slice0 u_slice4} {
  lassign [supply_span $slice] left right
  set count [expr {int(($right - $left - 2 * $strap_width - $strap_spacing) / $strap_pitch) + 1}]
  set used [expr {($count - 1) * $strap_pitch + 2 * $strap_width + $strap_spacing}]
  lappend strap_sets [list [expr {$left + ($right - $left - $used) / 2 + $strap_width / 2}] $count]
}
foreach span $row_spans {
  lassign $span left right
  lappend strap_sets [list [expr {($left + $right) / 2 - $strap_pitch / 4}] 1]
}
foreach set $strap_sets {
  lassign $set center count
  set offset [expr {[on_m7_track $center] - $strap_width / 2 - $core_left}]
  add_pdn_stripe -grid core -layer M7 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
    -offset [format %.3f $offset] -number_of_straps $count
}

# one more pair, 0.16 um apart, over the middle of each column's M6 pins. the ir solver draws
# a slice's current from the middle of every pin shape, so without it that current runs up to
# 2.9 um along the 0.288 um pins to the nearest strap
set pair_spacing 0.16
foreach slice {u_slice0 u_slice4} {
  lassign [supply_span $slice] left right
  set center [expr {($left + $right) / 2}]
  set offset [expr {[on_m7_track [expr {$center - ($strap_width + $pair_spacing) / 2}]] - $strap_width / 2 - $core_left}]
  add_pdn_stripe -grid core -layer M7 -width $strap_width -spacing $pair_spacing -pitch $strap_pitch \
    -offset [format %.3f $offset] -number_of_straps 1
}

# M8 and M9 carry power only: straps of 1.6 um, each supply every 8 um, so that two of each
# lie under every 16 um pad of the plan's bump lattice
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0

# pdngen's own cut arrays break the deck's spacing on V6 (0.034 um where it wants 0.045) and on
# V8, so the cut pitches are set: 0.078 on V6 and V7 (0.032 um cuts), 0.114 on V8
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# the slices' M6 supply pins join the M7 straps that cross them
define_pdn_grid -name slices -voltage_domains CORE -macro -cells ecmp_slice
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

pdngen

# every supply pin on its net, and each net in one piece
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $type)} {
      incr loose
    }
  }
}
if {$loose > 0} {
  error "pdn: $loose supply pins on no supply net"
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage pdn
puts "stage pdn: [llength [[$block findNet VDD] getSWires]] VDD and [llength [[$block findNet VSS] getSWires]] VSS wires"
