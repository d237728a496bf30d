set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
set reports $build/reports

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(SLICE_LEF)

# one corner a session, slow unless named: the cells in the order that synthesis read
# them, then the slice's view of the same corner
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "ss"}]
foreach lib [concat $::env([string toupper $corner]_LIBS) $::env(SLICE_VIEW_DIR)/ecmp_slice_$corner.lib] {
  read_liberty $lib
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
