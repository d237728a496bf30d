# laypnr's own options, commands and answers, in place of the defaults of flow/common/hooks.tcl

# the tree builder spends skew on timing unless -max_skew bounds it, and -max_slew is its slew
# aim at the register clock pins, in ps. OpenROAD's clock_tree_synthesis has neither
set tree_options {-max_skew 20 -max_slew 50}

# hold repair pads ends that meet the margin further for crosstalk (RSZ-9495), 6,900 more cells
# at the top over three calls. OpenROAD's repair_timing has no such option
set hold_options {-hold_missed_only}

# set_extraction_rules_file also makes the estimates of estimate_parasitics and of the repairs
# follow the rules, where OpenROAD's follow set_layer_rc and set_wire_rc alone
proc follow_extraction_rules {rules} {
  set_extraction_rules_file $rules
}

# a global route of a copy, without timing, that changes nothing and writes the crowded places
proc report_crowding {file} {
  check_routability -allow_congestion -report_file $file
}

# sta::scenes answers scene objects, whose names come from their method name
proc scene_names {} {
  lmap scene [sta::scenes] {$scene name}
}

proc foreach_wire_shape {name wire body} {
  upvar 1 $name shape
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    uplevel 1 $body
  }
}
