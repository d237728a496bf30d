proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "timing: $name is not set"
    exit 1
  }
  foreach path $::env($name) {
    if {![file exists $path]} {
      puts "timing: missing $path ($name)"
      exit 1
    }
  }
  return $::env($name)
}

foreach lib [need HANDOFF_LIBS] {
  read_liberty $lib
}
read_verilog [need HANDOFF_NETLIST]
link_design $::env(HANDOFF_TOP)
read_sdc [need HANDOFF_SDC]
read_spef [need HANDOFF_SPEF]

report_parasitic_annotation
puts [format "timing: setup %.4f hold %.4f" [sta::worst_slack -max] [sta::worst_slack -min]]
