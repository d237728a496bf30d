set level $::env(TRACE_LEVEL)
set corner $::env(TRACE_CORNER)

foreach name {TRACE_SDC TRACE_OUT TRACE_PINS SLICE_NETLIST SLICE_SPEF MACRO_LIBS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "trace: $name is not set"
    exit 1
  }
}

# libraries of the corner, macros last
set libs [concat $::env([dict get {ss SS_LIBS ff FF_LIBS tt TT_LIBS} $corner]) $::env(MACRO_LIBS)]
if {$level eq "views"} {
  lappend libs $::env(SLICE_LIB)
}
foreach lib $libs {
  read_liberty $lib
}

if {$level eq "slice"} {
  read_verilog $::env(SLICE_NETLIST)
  link_design ecmp_slice
  read_spef $::env(SLICE_SPEF)
  set instances {""}
} else {
  if {$level eq "flat"} {
    read_verilog $::env(SLICE_NETLIST)
  }
  read_verilog $::env(TOP_NETLIST)
  link_design mopti_ecmp
  read_spef $::env(TOP_SPEF)
  if {$level eq "flat"} {
    for {set s 0} {$s < 8} {incr s} {
      read_spef -path u_slice$s $::env(SLICE_SPEF)
    }
  }
  set instances $::env(TRACE_INSTANCES)
}
set ::env(SIGNOFF_ROLE) [dict get {ss slow ff fast tt typical} $corner]
read_sdc $::env(TRACE_SDC)
report_parasitic_annotation

# one report a port and copy, each behind a line that names it
set out $::env(TRACE_OUT)
set stream [open $out w]
close $stream
foreach instance $instances {
  foreach port $::env(TRACE_PINS) {
    set name [expr {$instance eq "" ? $port : "$instance/$port"}]
    set pin [expr {$instance eq "" ? [get_ports $name] : [get_pins $name]}]
    set direction [get_property $pin direction]

    # a view input ends at the view's own check on the pin
    if {$level eq "views" && $direction eq "input"} {
      set through [list -to $pin]
    } else {
      set through [list -through $pin]
    }
    set stream [open $out a]
    puts $stream "==== $level $corner $name $direction"
    close $stream
    report_checks -path_delay min {*}$through -format full_clock_expanded \
      -fields {slew cap input_pins} -digits 2 >> $out
  }
}
