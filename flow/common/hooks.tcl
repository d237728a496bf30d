# defaults on OpenROAD's commands, replaced by the file that LAYOUT_HOOKS names
set tree_options {}
set hold_options {}

proc follow_extraction_rules {rules} {}

proc report_crowding {file} {}

proc scene_names {} {
  get_scenes
}

# OpenROAD's Tcl has no iterator over the shapes of a routed wire
proc foreach_wire_shape {name wire body} {
  error "eco: the shapes of a routed wire can't be read without LAYOUT_HOOKS"
}

if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
  source $::env(LAYOUT_HOOKS)
}
