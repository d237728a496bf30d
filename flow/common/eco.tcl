# hold ECO on a routed layout: the hold misses that the extracted wires show, in both modes,
# get delay cells, which are placed and routed with the nets they touch, the rest of the
# wiring left as it is. the parasitics are extracted here, or read from spef, and the script
# first runs ahead of the general repair
proc eco_hold {margin layers {spef ""} {first ""} {changed_too 0}} {
  set block [ord::get_db_block]
  if {$spef eq ""} {
    follow_extraction_rules $::platform/rcx_patterns.rules
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    set spef $::build/eco.spef
    write_spef $spef
  }
  read_spefs $spef
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [concat [$inst getLocation] [[$inst getMaster] getName]]
  }
  puts "eco: hold before [format %.1f [sta::worst_slack -min]] ps"

  remove_fillers
  global_route -start_incremental
  uplevel #0 $first
  hold_round $margin
  read_sdc $::env(SHIFT_SDC_FILE)
  hold_round $margin
  read_sdc $::env(SDC_FILE)
  detailed_placement
  check_placement

  # wires of every net that a new cell touches are routed again, and with changed_too those of
  # a cell that the ECO resized or the legalizer moved
  set added 0
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      incr added
    } elseif {[dict get $before $name] ne [concat [$inst getLocation] [[$inst getMaster] getName]]} {
      incr changed
      if {!$changed_too} {
        continue
      }
    } else {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  puts "eco: $added delay cells, $changed cells resized or moved[expr {$changed_too ? ", all routed again" : ""}]"
  lassign $layers bottom top
  detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $::reports/eco_drc.rpt
}

# the same parasitics at every corner of the session
proc read_spefs {file} {
  set defined [scene_names]
  foreach corner $::corners {
    if {$corner ni $defined} {
      read_spef $file
      return
    }
  }
  foreach corner $::corners {
    read_spef -corner $corner $file
  }
}
