# one corner a session: with several loaded, every timing view gets the slow corner's
# clock-to-output, which would hide hold misses in the chip
set view $::env(VIEW)
if {$view ne "lef"} {
  set ::env(CORNER) $view
}
source $::env(FLOW_DIR)/setup.tcl
source [file dirname [info script]]/../common/reports.tcl
set ::clock_tree_built 1
load_stage final

if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $build/$::env(DESIGN).lef
  exit
}

# the parasitics that the routed stage extracted
read_spef $build/final.spef
puts "views $view: wns [format %.1f [sta::worst_slack -max]] hold [format %.1f [sta::worst_slack -min]]"
report_clock_tree views_$view
write_timing_model -library_name $::env(DESIGN)_$view -cell_name $::env(DESIGN) $build/$::env(DESIGN)_$view.lib
