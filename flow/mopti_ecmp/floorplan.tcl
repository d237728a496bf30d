source $::env(FLOW_DIR)/setup.tcl
source [file dirname [info script]]/../common/scan.tcl
source [file dirname [info script]]/../common/reports.tcl

read_verilog $build/synth.v
link_design $::env(DESIGN)
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set mix [open $reports/synth_mix.txt w]
puts $mix [cell_mix]
close $mix

# the slice's outline, from its abstract
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set slice [[ord::get_db] findMaster ecmp_slice]
set slice_width [expr {[$slice getWidth] / double($dbu)}]
set slice_height [expr {[$slice getHeight] / double($dbu)}]
puts "floorplan: slice $slice_width x $slice_height um"

# the nearest origin, up or down from x, on which the slice's sites (0.054) and M5 tracks
# (0.048, offset 0.012) fall on the top's: in R0 a multiple of both, and in MY one where the
# far edge less twice each offset is
proc mirror_safe_x {x width orientation step} {
  set grids {{54 0} {48 12}}
  set position [expr {round($x * 1000)}]
  set width [expr {round($width * 1000)}]
  for {set tries 0} {$tries < 1000} {incr tries} {
    set fits 1
    foreach grid $grids {
      lassign $grid pitch offset
      set edge [expr {$orientation eq "MY" ? $position + $width - 2 * $offset : $position}]
      if {$edge % $pitch != 0} {
        set fits 0
      }
    }
    if {$fits} {
      return [expr {$position / 1000.0}]
    }
    incr position $step
  }
  error "floorplan: no mirror-safe place for a $orientation slice near $x"
}

# from west to east: pin margin, west strip, west column (R0), spine, east column (MY),
# east strip, pin margin. the strips hold cells and may grow to the next safe place; the
# spine stays within the specification's 10 um for channels that may carry only wires
set margin 1.08
set strip 10.0
set spine 10.0
set west_x [mirror_safe_x [expr {$margin + $strip}] $slice_width R0 1]
set east_x [mirror_safe_x [expr {$west_x + $slice_width + $spine}] $slice_width MY -1]
set core_left $margin
set core_right [expr {$east_x + $slice_width + ($west_x - $margin)}]
set die_width [expr {$core_right + $margin}]

# from south to north: end channel, four slices 6.144 um (32 x 0.192) apart, end channel.
# each origin is a multiple of 0.192, so that the slice's M4 and M6 pins lie on the top's
# tracks in either orientation
set gap 6.144
set end_channel 6.144
set die_height [expr {2 * $end_channel + 4 * $slice_height + 3 * $gap}]
if {round($die_height * 1000) % 192 != 0 || round(($slice_height + $gap) * 1000) % 192 != 0} {
  error "floorplan: the slice height ($slice_height) or the gap ($gap) is off the 0.192 um grid"
}

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin $core_right [expr {$die_height - $margin}]] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set block [ord::get_db_block]

# slices: u_slice0 and u_slice4 to the north
proc slice_y {row} {
  expr {$::end_channel + (3 - $row) * ($::slice_height + $::gap)}
}
for {set s 0} {$s < 8} {incr s} {
  set row [expr {$s % 4}]
  set x [expr {$s < 4 ? $west_x : $east_x}]
  set orientation [expr {$s < 4 ? "R0" : "MY"}]
  place_macro -macro_name u_slice$s -location [list $x [slice_y $row]] -orientation $orientation
  set box [[$block findInst u_slice$s] getBBox]
  if {[$box xMin] != round($x * $dbu) || [$box yMin] != round([slice_y $row] * $dbu)} {
    error "floorplan: u_slice$s moved to [$box xMin] [$box yMin]"
  }
  puts "floorplan: u_slice$s $orientation at [format {%.3f %.3f} $x [slice_y $row]]"
}
set spine_left [expr {$west_x + $slice_width}]
puts [format "floorplan: die %.3f x %.3f um, strips %.3f, spine %.3f, gaps %.3f, end channels %.3f" \
  $die_width $die_height [expr {$west_x - $margin}] [expr {$east_x - $spine_left}] $gap $end_channel]

# rows only in the strips and the spine, 1.08 um clear of the slices' pin edges, so that the
# gaps and end channels carry wires alone
set halo 1.08
set spans [list \
  [list $core_left [expr {$west_x - $halo}]] \
  [list [expr {$spine_left + $halo}] [expr {$east_x - $halo}]] \
  [list [expr {$east_x + $slice_width + $halo}] $core_right]]
foreach row [$block getRows] {
  set site [$row getSite]
  set site_width [$site getWidth]
  lassign [$row getOrigin] row_x row_y
  set row_end [expr {$row_x + [$row getSiteCount] * $site_width}]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  set index 0
  foreach span $spans {
    lassign $span left right
    set first [expr {int(ceil((round($left * $dbu) - $row_x) / double($site_width)))}]
    set last [expr {int(floor((round($right * $dbu) - $row_x) / double($site_width)))}]
    set first [expr {max($first, 0)}]
    set last [expr {min($last, ($row_end - $row_x) / $site_width)}]
    if {$last > $first} {
      odb::dbRow_create $block ${name}_$index $site [expr {$row_x + $first * $site_width}] $row_y \
        $orient HORIZONTAL [expr {$last - $first}] $site_width
    }
    incr index
  }
}

# pins of pipeline p at the heights of its slice's outer pins and on their layers, so that
# the header and result wires cross the strip straight: pipelines 0 to 3 on the west edge,
# 4 to 7 on the east
proc pin_layer {iterm} {
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      return [[$box getTechLayer] getName]
    }
  }
}

set edge_pins 0
for {set s 0} {$s < 8} {incr s} {
  set inst [$block findInst u_slice$s]
  set edge [expr {$s < 4 ? 0 : $die_width}]
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![regexp {^(hdr|slot|res)_(.*)$} $name -> group rest]} {
      continue
    }
    set port ${group}${s}_$rest
    if {[$block findBTerm $port] eq "NULL"} {
      error "floorplan: no port $port for u_slice$s/$name"
    }
    set box [$iterm getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    place_pin -pin_name $port -layer [pin_layer $iterm] -location [list $edge $y] -force_to_die_boundary
    incr edge_pins
  }
}
set pipeline_ports [llength [get_ports -quiet {hdr* slot* res*}]]
if {$edge_pins != $pipeline_ports} {
  error "floorplan: $edge_pins of $pipeline_ports pipeline ports placed"
}

# south edge, from west to east: station chains 0 to 3, the chains of u_slice0 to u_slice3,
# clocks, resets, ready, scan enable, the own chains 40 and 41 and the ring around the foot of
# the spine, the chains of u_slice4 to u_slice7 and station chains 4 to 7. every fourth M5
# track
set south_pitch 0.192
proc chain_ports {chains} {
  set names {}
  foreach k $chains {
    lappend names "scan_in\[$k\]" "scan_out\[$k\]"
  }
  return $names
}

proc bus_ports {pattern} {
  set bits {}
  foreach port [get_ports $pattern] {
    set name [get_full_name $port]
    set index 0
    regexp {\[(\d+)\]$} $name -> index
    lappend bits [list $name $index]
  }
  return [lmap bit [lsort -integer -index 1 $bits] {lindex $bit 0}]
}

proc place_south {names center} {
  set step $::south_pitch
  set x [expr {$center - ([llength $names] - 1) * $step / 2.0}]
  foreach name $names {
    set track [format %.3f [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]]
    place_pin -pin_name $name -layer M5 -location [list $track 0] -force_to_die_boundary
    set x [expr {$x + $step}]
  }
}

proc range {first last} {
  set values {}
  for {set k $first} {$k <= $last} {incr k} {
    lappend values $k
  }
  return $values
}

set spine_center [expr {($spine_left + $east_x) / 2.0}]
set middle [list rst_n clk scan_en core_ready {scan_in[40]} {scan_out[40]} \
  ring_rst_n ring_clk ring_ready {scan_in[41]} {scan_out[41]} ring_in_valid ring_in_first]
set middle [concat $middle [bus_ports ring_in_data*] ring_out_valid ring_out_first [bus_ports ring_out_data*]]
place_south $middle $spine_center

set west_chains [chain_ports [range 0 15]]
set east_chains [chain_ports [range 16 31]]
set middle_half [expr {[llength $middle] * $south_pitch / 2.0}]
set chains_half [expr {[llength $west_chains] * $south_pitch / 2.0}]
place_south $west_chains [expr {$spine_center - $middle_half - $chains_half - 1.0}]
place_south $east_chains [expr {$spine_center + $middle_half + $chains_half + 1.0}]
place_south [chain_ports [range 32 35]] [expr {($core_left + $west_x) / 2.0}]
place_south [chain_ports [range 36 39]] [expr {($east_x + $slice_width + $core_right) / 2.0}]

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "floorplan: ports without a place: [lrange $unplaced 0 9]"
}

# taps: every row piece is under 10 um long, so the end caps, which are tap cells too,
# put a tap within 5 um of every cell. the rows keep their 1.08 um from the slices: without
# a halo of 0, tapcell takes another 0.97 um off the rows beside them
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 0 -halo_width_y 0

# the reset synchronizers have asynchronous flops, which have no scan twin. the swap replaces
# the flops, so it comes before the regions take them in
scan_swap scan_en {u_core_reset.u_sync.* u_ring_node.u_reset_sync.* u_ring_node.u_core_reset_sync.*}

# regions, for what the placer left in the wrong place unaided: the registers across the slices'
# inner pins, which it drew up to 100 um along the spine towards the logic they feed, the ring
# node, which it spread up to the engine, and the stations' reset registers, five of which it put
# in the spine. the placer keeps every other cell out of a region, so each is sized to its
# members, and the ring node's logic goes in with its registers
proc add_region {name left bottom right top members} {
  set dbu $::dbu
  set box [list [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]]
  foreach other [[ord::get_db_block] getRegions] {
    foreach edge [$other getBoundaries] {
      if {[$edge xMin] < [lindex $box 2] && [lindex $box 0] < [$edge xMax]
          && [$edge yMin] < [lindex $box 3] && [lindex $box 1] < [$edge yMax]} {
        error "floorplan: region $name overlaps [$other getName]"
      }
    }
  }
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  set area 0
  foreach inst $members {
    $group addInst $inst
    set area [expr {$area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / double($dbu * $dbu)}]
  }
  set fill [expr {100.0 * $area / (($right - $left) * ($top - $bottom))}]
  puts [format "floorplan: region %s, x %.3f to %.3f, y %.3f to %.3f, %d cells, %.0f%% of it" \
    $name $left $right $bottom $top [llength $members] $fill]
  if {[llength $members] == 0 || $fill > 60} {
    error [format "floorplan: region %s holds %d cells at %.0f%%" $name [llength $members] $fill]
  }
}

# the logic in the input cones of some registers, back to registers, blocks and ports, less the
# cells that also feed logic outside: an inverter behind a register of another block stays out
proc input_cone {insts} {
  set inside {}
  foreach inst $insts {
    dict set inside [$inst getName] 1
  }
  set cone {}
  set todo $insts
  while {[llength $todo] > 0} {
    set inst [lindex $todo end]
    set todo [lrange $todo 0 end-1]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} {
        continue
      }
      set source [$driver getInst]
      set master [$source getMaster]
      if {[$master isSequential] || [$master isBlock] || [$source getGroup] ne "NULL"
          || [dict exists $inside [$source getName]]} {
        continue
      }
      dict set inside [$source getName] 1
      lappend cone $source
      lappend todo $source
    }
  }
  set changed 1
  while {$changed} {
    set changed 0
    set kept {}
    foreach inst $cone {
      set own 1
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          if {[llength [[$iterm getNet] getBTerms]] > 0} {
            set own 0
          }
          foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal] && ![dict exists $inside [[$load getInst] getName]]} {
              set own 0
            }
          }
        }
      }
      if {$own} {
        lappend kept $inst
      } else {
        dict unset inside [$inst getName]
        set changed 1
      }
    }
    set cone $kept
  }
  return $cone
}

# the buffers and inverters between a slice pin's net and the register across it
proc pin_path {net input} {
  set cells {}
  if {$input} {
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
      set inst [$driver getInst]
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        break
      }
      lappend cells $inst
      set net [[$inst findITerm A] getNet]
    }
  } else {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        lappend cells $inst {*}[pin_path [[$inst findITerm Y] getNet] 0]
      }
    }
  }
  return $cells
}

# the engine's output copies and capture registers and each slice's reset register, with the
# inverters between them and the pins, by the slices' inner pins, which both columns of a row
# have at the same heights. left outside, the inverters crowded the region's edge
lassign [lindex $spans 1] spine_rows_left spine_rows_right
set lowest $die_height
for {set row 0} {$row < 4} {incr row} {
  set bottom 1e9
  set top -1e9
  set members {}
  foreach s [list $row [expr {$row + 4}]] {
    foreach iterm [[$block findInst u_slice$s] getITerms] {
      set net [$iterm getNet]
      if {[regexp {^(hdr|slot|res)_} [[$iterm getMTerm] getName]] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set flops [expr {[$iterm isInputSignal] ? [list [driving_flop $net]] : [flops_after $net]}]
      foreach flop $flops {
        if {$flop ne ""} {
          lappend members $flop {*}[pin_path $net [$iterm isInputSignal]]
          set bottom [expr {min($bottom, [[$iterm getBBox] yMin] / double($dbu) - $halo)}]
          set top [expr {max($top, [[$iterm getBBox] yMax] / double($dbu) + $halo)}]
        }
      }
    }
  }
  add_region inner_$row $spine_rows_left $bottom $spine_rows_right $top $members
  set lowest [expr {min($lowest, $bottom)}]
}

# the ring node at the south end of the spine, above 20 rows left for the port buffers of the
# pins at the spine's foot and for the core reset synchronizer, and 10 rows short of the lowest
# row's region, for cells that serve both and belong to neither
set ring {}
foreach inst [$block getInsts] {
  if {[string match u_ring_node.* [$inst getName]]} {
    lappend ring $inst
  }
}
add_region ring $spine_rows_left [expr {$margin + 20 * 0.27}] $spine_rows_right [expr {$lowest - 10 * 0.27}] \
  [concat $ring [input_cone $ring]]

# the engine's own registers and logic in the middle of the spine, between the regions of the
# second and third rows, at 40% of the spine's rows: once the ring node had a region of its own,
# the placer drew the engine south and out into the strips
set engine {}
foreach inst [$block getInsts] {
  if {[regexp {^u_update_engine\.|^u_core_reset\.(center_n|engine_rst_n)} [$inst getName]] && [$inst getGroup] eq "NULL"} {
    lappend engine $inst
  }
}
set engine [concat $engine [input_cone $engine]]
set area 0
foreach inst $engine {
  set area [expr {$area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / double($dbu * $dbu)}]
}
set height [expr {ceil($area / 0.4 / ($spine_rows_right - $spine_rows_left) / 0.27) * 0.27}]
set spine_middle [expr {$die_height / 2}]
add_region engine $spine_rows_left [expr {$spine_middle - $height / 2}] $spine_rows_right \
  [expr {$spine_middle + $height / 2}] $engine

# each station's reset register in its strip, 8 rows at the mean height of the slice pins that its
# loads serve (hdr_valid, slot_grant, res_valid)
for {set p 0} {$p < 8} {incr p} {
  set heights {}
  foreach pin {hdr_valid slot_grant res_valid} {
    set box [[[$block findInst u_slice$p] findITerm $pin] getBBox]
    lappend heights [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  set reset_y [expr {[tcl::mathop::+ {*}$heights] / 3.0}]
  lassign [lindex $spans [expr {$p < 4 ? 0 : 2}]] left right
  add_region station_reset_$p $left [expr {$reset_y - 4 * 0.27}] $right [expr {$reset_y + 4 * 0.27}] \
    [list [$block findInst "u_core_reset.station_rst_n\[$p\]\$_DFF_P_"]]
}

report_design_area
save_stage floorplan
puts "stage floorplan: [llength [get_cells *]] cells"
