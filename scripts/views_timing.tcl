proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "views: $name is not set"
    exit 1
  }
  foreach path $::env($name) {
    if {![file exists $path]} {
      puts "views: missing $path ($name)"
      exit 1
    }
  }
  return $::env($name)
}

foreach lib [need VIEWS_LIBS] {
  read_liberty $lib
}
read_verilog [need VIEWS_NETLIST]
link_design $::env(VIEWS_TOP)
read_sdc [need VIEWS_SDC]
if {$::env(VIEWS_SPEF) ne ""} {
  read_spef [need VIEWS_SPEF]
  report_parasitic_annotation
}

# worst setup and hold slack of the paths through each port, clocks left out
set out [open $::env(VIEWS_OUT) w]
set clocks {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clocks [get_full_name $source]
  }
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clocks} {
    continue
  }
  puts $out [list $name [get_property $port direction] [get_property $port slack_max] [get_property $port slack_min]]
}
close $out
puts [format "views: setup %.4f hold %.4f" [sta::worst_slack -max] [sta::worst_slack -min]]
