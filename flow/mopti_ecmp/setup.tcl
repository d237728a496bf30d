set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
set reports $build/reports

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(SLICE_LEF)

# one corner a session, slow unless named, or the corners that a stage names first: the cells
# in the order that synthesis read them, then the slice's view of the same corner
proc corner_libs {corner} {
  concat $::env([string toupper $corner]_LIBS) $::env(SLICE_VIEW_DIR)/ecmp_slice_$corner.lib
}
if {[info exists corners]} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
} else {
  set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "ss"}]
  set corners [list $corner]
  foreach lib [corner_libs $corner] {
    read_liberty $lib
  }
}

# the platform gives M8 and M9 no resistance, which stops the grid's drop analysis; these
# are the extraction rules' values
proc set_supply_layer_rc {} {
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

proc load_stage {name} {
  read_db $::build/$name.odb
  read_sdc $::env(SDC_FILE)
  source $::platform/setRC.tcl
  set_supply_layer_rc
}

proc save_stage {name} {
  write_db $::build/$name.odb
  write_def $::build/$name.def
}

# hold repair in both modes. the shift round takes every path, also the chains from register
# to register, which func leaves untimed, and at its 10 ns it sees no setup. slews are mended
# before the last round. the 4,752 header and grant inputs need a cell each, over the repair's
# default cap of 20% of the cells
proc repair_hold {margin} {
  hold_round $margin
  read_sdc $::env(SHIFT_SDC_FILE)
  hold_round $margin
  read_sdc $::env(SDC_FILE)
  repair_design
  hold_round $margin

  # the case analysis on scan_en hides its tree from the repairs, so they neither see nor
  # mend its slews. a hold round had made one of its buffers a delay cell, 57 ps over the
  # slew limit at sign-off, so the tree is repaired once more with scan_en free
  unset_case_analysis [get_ports scan_en]
  repair_design
  read_sdc $::env(SDC_FILE)
}

# padding only from the delay cells, which give the most delay for their area, and only where
# hold is missed
proc hold_round {margin} {
  set_dont_use BUF*
  unset_dont_use $::env(PNR_HOLD_CELLS)
  repair_timing -hold -hold_margin $margin -max_buffer_percent 50 {*}$::hold_options
  unset_dont_use BUF*
  set_dont_use $::env(PNR_DONT_USE)
}

# a trial's buffers taken out again: the load pin goes back to the net it had, and each buffer
# that insert_buffer put ahead of it is removed with the net it drove
proc pin_net {pin} {
  [sta::sta_to_db_pin $pin] getNet
}

proc remove_inserted_buffers {pin net} {
  set iterm [sta::sta_to_db_pin $pin]
  while {[set inserted [$iterm getNet]] ne $net} {
    set buffer [[$inserted getFirstOutput] getInst]
    set input [[$buffer findITerm A] getNet]
    $iterm disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $inserted
    $iterm connect $input
  }
}

source [file dirname [info script]]/../common/hooks.tcl
