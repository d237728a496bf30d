proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "resolve: $name is not set"
    exit 1
  }
  return $::env($name)
}

foreach path [concat [need HANDOFF_LEFS] [need HANDOFF_LIBS] [need HANDOFF_NETLIST] [need HANDOFF_SPEF] [need HANDOFF_SDC]] {
  if {![file exists $path]} {
    puts "resolve: missing $path"
    exit 1
  }
}

# LEFs first, so that the macros are blocks, which the procedure leaves out of the mean
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design [need HANDOFF_TOP]
read_spef $::env(HANDOFF_SPEF)

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

set out [open [need HANDOFF_OUT] w]
puts $out [format "# setup %.4f hold %.4f" [sta::worst_slack -max] [sta::worst_slack -min]]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set words [at_mean_arrival $name]
  if {[llength $words] != 4} {
    puts "resolve: $name has no reference register ($words)"
    exit 1
  }
  set pin [lindex $words 3]
  with_output_to_variable text [list report_arrival -digits 4 $pin]
  if {![regexp "\\($name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    puts "resolve: no rising arrival of $name at [get_full_name $pin]: $text"
    exit 1
  }
  puts $out [join [list $name [get_full_name $pin] $early $late [get_property $clock period]] \t]
}
close $out

# the port delays as read, against the reference registers, for the budget table
if {[info exists ::env(HANDOFF_BUDGETS)] && $::env(HANDOFF_BUDGETS) ne ""} {
  write_sdc -digits 6 $::env(HANDOFF_BUDGETS)
}
