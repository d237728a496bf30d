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
# the views carry the period alone: the layout's reserve for the label walker's paths
# (walker_reserve in setup.tcl) is not applied here, as sign-off does not apply it
read_db $::build/$stage.odb
read_sdc $::env(SDC_FILE)
source $::platform/setRC.tcl

# the abstract states SYMMETRY Y, so that a placer offers R0 and MY alone: in MX and R180
# the M4 and M6 pins fall half a track off the kit's grid. write_abstract_lef writes no
# SYMMETRY, so the line goes in after SIZE
if {$view eq "lef"} {
  set lef_file $build/$::env(DESIGN).lef
  write_abstract_lef -bloat_occupied_layers $lef_file
  set stream [open $lef_file]
  set abstract [read $stream]
  close $stream
  if {[regsub -all -line {^([ \t]*)SIZE [^;]*;$} $abstract "&\n\\1SYMMETRY Y ;" abstract] != 1} {
    error "views: expected one SIZE statement in $lef_file"
  }
  set stream [open $lef_file w]
  puts -nonewline $stream $abstract
  close $stream
  exit
}

# sign-off's parasitics, which flat timing and the top's sign-off read for the slice too. the
# router's own extraction gave the slice's nets about 7% more capacitance, and the views' hold
# arcs came out up to 13 ps optimistic
if {$stage eq "final"} {
  set spef $::env(VIEW_PARASITICS)/[string toupper $view].spef
  if {![file exists $spef]} {
    error "views: no parasitics $spef"
  }
  read_spef $spef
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
