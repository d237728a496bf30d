# one corner a session: with several loaded, every timing view gets the slow corner's
# clock-to-output, which would hide hold misses in the chip
set view $::env(VIEW)
if {$view ne "lef"} {
  set ::env(CORNER) $view
}
source $::env(FLOW_DIR)/setup.tcl
source [file dirname [info script]]/../common/reports.tcl
set ::clock_tree_built 1

# an ECO of the slice leaves the top's layout as it is, so its views come from the base's
# routed top, named by VIEWS_LAYOUT, and go to the ECO's own folder
set out $build
if {[info exists ::env(VIEWS_LAYOUT)]} {
  set ::build $::env(VIEWS_LAYOUT)
}
load_stage final

# the abstract states SYMMETRY Y, so that a placer offers R0 and MY alone: in MX and R180
# the M4 and M6 pins fall half a track off the kit's grid. write_abstract_lef writes no
# SYMMETRY, so the line goes in after SIZE
if {$view eq "lef"} {
  set lef_file $out/$::env(DESIGN).lef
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

# sign-off's parasitics of the routed top, which the chip's own sign-off will read too. the
# router's extraction, made without the extraction rules, put the views' port arcs 28 to 57 ps
# away from the routed top at SS
set spef $::env(VIEW_PARASITICS)/[string toupper $view].spef
if {![file exists $spef]} {
  error "views: no parasitics $spef"
}
read_spef $spef
puts "views $view: wns [format %.1f [sta::worst_slack -max]] hold [format %.1f [sta::worst_slack -min]]"
report_clock_tree views_$view
write_timing_model -library_name $::env(DESIGN)_$view -cell_name $::env(DESIGN) $out/$::env(DESIGN)_$view.lib
