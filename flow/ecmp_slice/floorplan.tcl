source $::env(FLOW_DIR)/setup.tcl
source [file dirname [info script]]/../common/scan.tcl

read_verilog $build/synth.v
link_design $::env(DESIGN)
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
source [file dirname [info script]]/../common/reports.tcl
set mix [open $reports/synth_mix.txt w]
puts $mix [cell_mix]
close $mix

# outline. from west to east: the header, key and hash logic, the descriptor column (8.36),
# a 1.08 um gap, member (16.72), the 10.08 um channel and next hop (16.72), within 1.08 um
# margins; from south to north: a macro (42), the 26 um gap that carries the east-west
# wiring, a macro. the height stays at 416 rows of 0.27 for the 643 outer pins.
# the width is set for 56% once placed: cells (1,727 um2), taps (51) and macros (3,511)
# make 5,289 um2, so the core needs 9,445 um2, or 85.74 um over its 110.16 um height, and
# the die 87.90 um. it is rounded to 87.912 (407 x 0.216), a whole number of sites (0.054)
# and an odd number of half M5 pitches (0.024), so that an MY copy keeps its M5 straps on
# the top's tracks; pins and supply pins are horizontal (M4, M6) and keep theirs in either
# orientation. the outer logic gets 32.8 um
set die_width 87.912
set die_height 112.32
# margins of 4 rows and 20 sites keep the rails and the cells clear of the edge pins
set margin 1.08
set core [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
lassign $core core_left core_bottom core_right core_top

# macros: a table per column, bank 0 to the south, both flush with the core's edges so that no
# short rows are left above or below them. all signal pins are on the west edge (R0) on M4
proc macros_of {master_pattern name_pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]
        && [string match $master_pattern [[$inst getMaster] getName]]
        && [string match $name_pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != 2} {
    error "floorplan: expected two macros $master_pattern $name_pattern, found [llength $found]"
  }
  return [lsort -dictionary $found]
}

# the north macro goes down to a whole row, since place_macro rounds to the row grid
proc place_column {names x orientation} {
  lassign $names south north
  set height [expr {[[[[ord::get_db_block] findInst $north] getMaster] getHeight] / 1000.0}]
  set rows [expr {int(($::core_top - $height - $::core_bottom) / 0.27)}]
  place_macro -macro_name $south -location [list $x $::core_bottom] -orientation $orientation
  place_macro -macro_name $north -location [list $x [expr {$::core_bottom + $rows * 0.27}]] -orientation $orientation
  foreach name $names {
    set inst [[ord::get_db_block] findInst $name]
    puts "macro $name [$inst getOrient] at [lmap v [$inst getOrigin] {expr {$v / 1000.0}}]"
  }
}

# next hop at the inner edge, pins west into the shared channel. the channel takes the
# escaping nets of four 256x64 macros: about 280 of them cross any cut along it, and at
# some 28 free vertical tracks per um on M3 and M5 that is 10 um; hold buffers (about five
# for each of the 74 inputs of a macro, 0.09 um2 each) take under 1.5 um of that width
set ram_width 16.72
set channel 10.08
set hop_x [expr {$core_right - $ram_width}]
place_column [macros_of fakeram_256x64 *hop*] $hop_x R0

# member mirrored to face the same channel
set member_x [expr {$hop_x - $channel - $ram_width}]
place_column [macros_of fakeram_256x64 *member*] $member_x MY

# descriptor back to back with member, pins west into the header and hash logic
set desc_width 8.36
set back_gap 1.08
set desc_x [expr {$member_x - $back_gap - $desc_width}]
place_column [macros_of fakeram7_256x32 *desc*] $desc_x R0

# header and result pins on the outer (west) edge, in bit order from the north, alternately
# on M4 and M6; the write bus, clock, reset and scan pins on the inner (east) edge between the
# macro rows. each pin sits on a track of its layer
proc ports_in_order {patterns} {
  set ordered {}
  foreach pattern $patterns {
    set bits {}
    foreach port [get_ports -quiet $pattern] {
      set name [get_full_name $port]
      set index 0
      regexp {\[(\d+)\]$} $name -> index
      lappend bits [list $name $index]
    }
    foreach bit [lsort -integer -index 1 $bits] {
      lappend ordered [lindex $bit 0]
    }
  }
  return $ordered
}

proc snap_to_track {y layer} {
  set offset [dict get {M4 0.012 M6 0.016} $layer]
  set pitch [dict get {M4 0.048 M6 0.064} $layer]
  return [format %.3f [expr {$offset + round(($y - $offset) / $pitch) * $pitch}]]
}

proc place_edge {names x top bottom} {
  set count [llength $names]
  set step [expr {($top - $bottom) / max(1, $count - 1)}]
  set index 0
  foreach name $names {
    set layer [expr {$index % 2 ? "M6" : "M4"}]
    set y [snap_to_track [expr {$top - $index * $step}] $layer]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    incr index
  }
}

set outer [ports_in_order {hdr_valid hdr_data[*] slot_grant res_valid res_data[*]}]
place_edge $outer 0 [expr {$core_top - 0.5}] [expr {$core_bottom + 0.5}]

set inner {}
foreach port [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
  if {[lsearch -exact $outer $port] < 0} {
    lappend inner $port
  }
}
set south [[[ord::get_db_block] findInst [lindex [macros_of fakeram_256x64 *hop*] 0]] getBBox]
set north [[[ord::get_db_block] findInst [lindex [macros_of fakeram_256x64 *hop*] 1]] getBBox]
place_edge $inner $die_width [expr {[$north yMin] / 1000.0 - 1.0}] [expr {[$south yMax] / 1000.0 + 1.0}]

# taps beside the macros too: at 25 um in a checkerboard every cell has one within the
# kit's 30 um on each well. rows stop 1.08 um short of a macro's sides, room for the vias
# that take its M4 pins to M3 and M5
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.08 -halo_width_y 0.54

scan_swap scan_en

report_design_area
save_stage floorplan
puts "stage floorplan: [llength [get_cells *]] cells"
