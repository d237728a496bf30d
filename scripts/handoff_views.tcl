proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "flat: $name is not set"
    exit 1
  }
  foreach path $::env($name) {
    if {![file exists $path]} {
      puts "flat: missing $path ($name)"
      exit 1
    }
  }
  return $::env($name)
}

# the top alone, each slice a cell of its timing view
set corner $::env(FLAT_CORNER)
foreach lib [concat [need [dict get {ss SS_LIBS tt TT_LIBS ff FF_LIBS} $corner]] [need FLAT_SLICE_LIB]] {
  read_liberty $lib
}
read_verilog [need FLAT_TOP_NETLIST]
link_design mopti_ecmp
read_sdc [need FLAT_TOP_SDC]
read_spef [need FLAT_TOP_SPEF]
report_parasitic_annotation

set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
set hold [sta::worst_slack -min]
puts [format "flat views %s: wns %.1f tns %.1f hold %.1f" $corner $wns $tns $hold]

proc load_slack {net property} {
  set worst ""
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set slack [get_property $pin $property]
    if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

# an input is judged at the view's own check on the pin, an output at what it feeds outside,
# as the flat run does
set out [open $::env(FLAT_OUT) w]
puts $out [format "# views %s wns %.3f tns %.3f hold %.3f" $corner $wns $tns $hold]
for {set s 0} {$s < 8} {incr s} {
  foreach pin [get_pins u_slice$s/*] {
    set port [regsub {^.*/} [get_full_name $pin] ""]
    if {$port in {clk scan_en}} {
      continue
    }
    set direction [get_property $pin direction]
    set row [list u_slice$s $port $direction]
    foreach property {slack_max slack_min} {
      if {$direction eq "input"} {
        set slack [get_property $pin $property]
      } else {
        set slack [load_slack [get_nets -of_objects $pin] $property]
      }
      lappend row [expr {$slack eq "" ? "none" : $slack}]
    }
    puts $out [join $row \t]
  }
}
close $out
