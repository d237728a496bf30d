set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
set reports $build/reports

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_256x32 fakeram_256x64} {
  read_lef $platform/lef/$macro.lef
}

# the slow corner alone, in the order that synthesis read it, unless the stage names its
# corners first. the macros have one view, read at every corner
if {![info exists corners]} {
  set corners slow
}
set corner_libs [dict create slow $::env(SS_LIBS) typical $::env(TT_LIBS) fast $::env(FF_LIBS)]
if {[llength $corners] > 1} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat [dict get $corner_libs $corner] $::env(MACRO_LIBS)] {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib [concat [dict get $corner_libs $corners] $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
}

proc load_stage {name} {
  read_db $::build/$name.odb
  read_sdc $::env(SDC_FILE)
  walker_reserve
  source $::platform/setRC.tcl
}

# the label walker's paths into the key are repaired against a shorter delay than the
# period, so that ECO 1's gates fit behind its selects (Mopti-ECMP plan, ECO 1). layout
# only: sign-off times these paths at the period
proc walker_reserve {} {
  set names {}
  for {set bit 9} {$bit < 13} {incr bit} {
    lappend names "header_s2\\\[$bit\\\]\$_DFF_P_/CLK"
  }
  for {set entry 0} {$entry < 8} {incr entry} {
    for {set bit 0} {$bit < 20} {incr bit} {
      lappend names "header_s2\\\[[expr {13 + 32 * $entry + $bit}]\\\]\$_DFF_P_/CLK"
    }
  }
  set starts [get_pins -quiet $names]
  set ends [get_pins -quiet {key_s3*/D}]
  puts "walker reserve: [llength $starts] registers to [llength $ends] key bits"
  set_max_delay 650 -from $starts -to $ends
}

# hold repair in both modes, since shift gives the scan ports an earlier hold budget (-75 ps
# against -15). the shift constraints are read over the functional ones, which set the same
# things and are read again after it. at its 10 ns the shift round can't see functional
# setup, so it is kept to the port paths: paths between registers miss hold in neither mode
# once the functional round is done. the delay cells are freed for this, and slews are
# mended before the last round, as the weakest of them can't drive a macro input far
proc repair_hold {margin} {
  hold_round $margin
  read_sdc $::env(SHIFT_SDC_FILE)
  set registers [all_registers]
  set_false_path -hold -from $registers -to $registers
  hold_round $margin
  unset_path_exceptions -hold -from $registers -to $registers
  read_sdc $::env(SDC_FILE)
  walker_reserve

  # the case analysis on scan_en hides its tree from the repairs, which left 11 of its
  # loads 11 ps over the slew limit at SS, so slews are mended with scan_en free, and with
  # a margin for the routed wires, ahead of the last hold round
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin 10
  read_sdc $::env(SDC_FILE)
  walker_reserve
  hold_round $margin
}

# padding only from the delay cells, which give the most delay for their area, and only
# where hold is missed
proc hold_round {margin} {
  set_dont_use BUF*
  unset_dont_use $::env(PNR_HOLD_CELLS)
  repair_timing -hold -hold_margin $margin {*}$::hold_options
  unset_dont_use BUF*
  set_dont_use $::env(PNR_DONT_USE)
}

proc save_stage {name} {
  write_db $::build/$name.odb
  write_def $::build/$name.def
}

source [file dirname [info script]]/../common/hooks.tcl
