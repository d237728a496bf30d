# the worst paths through ECO 1's spare cells on sign-off's netlist and parasitics of the ECO's
# slice: setup at SS or hold at FF (PATHS_CORNER ss or ff), in mode func. a report, not a check:
# the slack that signs the ECO off is sign-off's
set corner $::env(PATHS_CORNER)
foreach name {PATHS_NETLIST PATHS_SPEF PATHS_SDC PATHS_EDITS PATHS_OUT MACRO_LIBS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "eco1 paths: $name is not set"
    exit 1
  }
}
set libs $::env([dict get {ss SS_LIBS ff FF_LIBS} $corner])
foreach path [concat $libs $::env(MACRO_LIBS) $::env(PATHS_NETLIST) $::env(PATHS_SPEF) $::env(PATHS_EDITS)] {
  if {![file exists $path]} {
    puts "eco1 paths: missing $path"
    exit 1
  }
}
foreach lib [concat $libs $::env(MACRO_LIBS)] {
  read_liberty $lib
}
set ::clock_tree_built 1
read_verilog $::env(PATHS_NETLIST)
link_design ecmp_slice
read_spef $::env(PATHS_SPEF)
set ::env(SIGNOFF_ROLE) [dict get {ss slow ff fast} $corner]
read_sdc $::env(PATHS_SDC)
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
set_operating_conditions -analysis_type on_chip_variation

# the spares that the edit list takes
source $::env(PATHS_EDITS)
set outputs {}
foreach spare $eco_spares {
  foreach pin [get_pins -quiet "$spare/*" -filter "direction == output"] {
    lappend outputs $pin
  }
}
if {[llength $outputs] == 0} {
  puts "eco1 paths: no output pin of the edit list's spares in the netlist"
  exit 1
}
set delay [dict get {ss max ff min} $corner]
set stream [open $::env(PATHS_OUT) w]
puts $stream "# [llength $eco_spares] spares of the edit list, $corner, [dict get {max setup min hold} $delay]"
close $stream
report_checks -path_delay $delay -through $outputs -group_path_count 3 -fields {fanout cap slew} \
  -digits 4 >> $::env(PATHS_OUT)

# how each delay of the ECO's spares on the worst path is calculated, so that two timers can be
# compared arc by arc
set worst_path [lindex [find_timing_paths -path_delay $delay -through $outputs] 0]
set pins [lmap point [get_property $worst_path points] {get_full_name [get_property $point pin]}]
set arcs 0
foreach from [lrange $pins 0 end-1] to [lrange $pins 1 end] {
  set instance [file dirname $from]
  if {$instance eq [file dirname $to] && [lsearch -exact $eco_spares $instance] >= 0} {
    report_dcalc -from $from -to $to -$delay -digits 2 >> $::env(PATHS_OUT)
    incr arcs
  }
}
if {$arcs == 0} {
  puts "eco1 paths: no arc of the ECO's spares on the worst path"
  exit 1
}
set worst [sta::worst_slack -$delay]
puts [format "eco1 paths %s: the worst %s path through the ECO's spares in %s" $corner \
  [dict get {max setup min hold} $delay] $::env(PATHS_OUT)]
