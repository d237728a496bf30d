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

# slow corner, in the order that synthesis read it
foreach lib [concat $::env(SS_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}

proc load_stage {name} {
  read_db $::build/$name.odb
  read_sdc $::env(SDC_FILE)
  source $::platform/setRC.tcl
}

proc save_stage {name} {
  write_db $::build/$name.odb
  write_def $::build/$name.def
}
