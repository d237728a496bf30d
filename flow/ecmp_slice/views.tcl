# one corner a session: with several loaded, every timing view gets the slow corner's
# clock-to-output, which would hide hold misses at the top
set view $::env(VIEW)
set corners [dict get {lef slow ss slow tt typical ff fast} $view]
source $::env(FLOW_DIR)/setup.tcl
source [file dirname [info script]]/../common/reports.tcl

set stage $::env(VIEWS_FROM)
if {$stage ne "place"} {
  set ::clock_tree_built 1
}
load_stage $stage

if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $build/$::env(DESIGN).lef
  exit
}

if {$stage eq "final"} {
  set_extraction_rules_file $platform/rcx_patterns.rules
  extract_parasitics -for_timing
} else {
  estimate_parasitics -placement
}
puts "views $view from $stage: wns [format %.1f [sta::worst_slack -max]] hold [format %.1f [sta::worst_slack -min]]"
if {$stage ne "place"} {
  report_clock_tree views_$view
}

# the mean clock arrival of the registers, from an ideal edge at the clock pin. the view gives
# only the least and the most, and the top balances its own registers against the mean
set insertion [open $build/$::env(DESIGN)_$view.insertion w]
puts $insertion [format %.2f [mean_clock_arrival clk]]
close $insertion
write_timing_model -library_name $::env(DESIGN)_$view -cell_name $::env(DESIGN) $build/$::env(DESIGN)_$view.lib
