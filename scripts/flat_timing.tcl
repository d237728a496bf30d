# slack of every slice port at one corner, either for the slice alone against its budgets
# (FLAT_LEVEL slice) or for each of the eight copies in the flat top (FLAT_LEVEL flat).
# writes FLAT_OUT, a row a port: instance, port, direction, setup slack, hold slack (ps), and
# for the flat top FLAT_SKEW_OUT, a row an input: the clock arrivals of the registers across it
set level $::env(FLAT_LEVEL)
set corner $::env(FLAT_CORNER)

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

set inputs {FLAT_SLICE_NETLIST FLAT_SLICE_SPEF FLAT_SLICE_SDC}
if {$level eq "flat"} {
  lappend inputs FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_TOP_SDC
}
foreach name $inputs {
  need $name
}
set libs [need [dict get {ss SS_LIBS ff FF_LIBS} $corner]]

# the macros' abstracts mark them as blocks, which the mean clock arrival leaves out as sign-off
# does. without them the slice's budgets count from an SRAM's clock pin. the flat session reads
# none, since its slice ports are judged between registers and not against a budget
if {$level eq "slice" && [info exists ::env(FLAT_LEFS)]} {
  foreach lef [need FLAT_LEFS] {
    read_lef $lef
  }
}

# libraries of the corner, macros last
foreach lib [concat $libs [need MACRO_LIBS]] {
  read_liberty $lib
}

# the layout's clock tree is propagated, so port budgets count from its mean arrival
set ::clock_tree_built [expr {[info exists ::env(FLAT_PROPAGATED)] ? $::env(FLAT_PROPAGATED) : 1}]

read_verilog $::env(FLAT_SLICE_NETLIST)
if {$level eq "slice"} {
  link_design ecmp_slice
  read_spef $::env(FLAT_SLICE_SPEF)
  set instances {""}
} else {
  read_verilog $::env(FLAT_TOP_NETLIST)
  link_design mopti_ecmp
  read_spef $::env(FLAT_TOP_SPEF)
  set instances {}
  for {set s 0} {$s < 8} {incr s} {
    read_spef -path u_slice$s $::env(FLAT_SLICE_SPEF)
    lappend instances u_slice$s
  }
}

# the constraints come after the parasitics, since the port budgets count from the mean clock
# arrival, which is measured when they are read. the slice's hold budgets follow the corner,
# which they read from the variable that sign-off sets
set ::env(SIGNOFF_ROLE) [dict get {ss slow ff fast} $corner]
read_sdc $::env([expr {$level eq "slice" ? "FLAT_SLICE_SDC" : "FLAT_TOP_SDC"}])
report_parasitic_annotation

set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
set hold [sta::worst_slack -min]
puts [format "flat %s %s: wns %.1f tns %.1f hold %.1f" $level $corner $wns $tns $hold]

# worst slack over the leaf pins that load a net, hierarchical pins left out
proc load_slack {net property} {
  set worst ""
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} {
      continue
    }
    set slack [get_property $pin $property]
    if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

# an input is judged at the registers inside that its pin feeds, an output at what it
# feeds outside; alone, an output is judged at its port
proc port_slack {instance port direction property} {
  if {$instance eq ""} {
    if {$direction eq "input"} {
      return [load_slack [get_nets $port] $property]
    }
    return [get_property [get_ports $port] $property]
  }
  if {$direction eq "input"} {
    return [load_slack [get_nets $instance/$port] $property]
  }
  return [load_slack [get_nets -of_objects [get_pins $instance/$port]] $property]
}

# the clock and scan_en, which case analysis holds, are not boundary paths
set out [open $::env(FLAT_OUT) w]
puts $out [format "# %s %s wns %.3f tns %.3f hold %.3f" $level $corner $wns $tns $hold]
foreach instance $instances {
  set pins [expr {$instance eq "" ? [get_ports *] : [get_pins $instance/*]}]
  foreach pin $pins {
    set port [regsub {^.*/} [get_full_name $pin] ""]
    if {$port in {clk scan_en}} {
      continue
    }
    set direction [get_property $pin direction]
    set setup [port_slack $instance $port $direction slack_max]
    set hold [port_slack $instance $port $direction slack_min]
    if {$setup eq ""} {
      set setup none
    }
    if {$hold eq ""} {
      set hold none
    }
    puts $out [join [list [expr {$instance eq "" ? "alone" : $instance}] $port $direction $setup $hold] \t]
  }
}
close $out

proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e9}]
}

# clock arrival, early and late, at the clock pin of the register that owns a data pin
proc register_clock {data_pin} {
  set cells [get_cells -quiet -of_objects $data_pin]
  if {[llength $cells] != 1} {
    return [list [get_full_name $data_pin] none none]
  }
  set clock [get_pins -quiet [get_full_name $cells]/CLK]
  if {[llength $clock] != 1} {
    return [list [get_full_name $cells] none none]
  }
  set early [get_property $clock arrival_min_rise]
  set late [get_property $clock arrival_max_rise]
  if {$early eq "" || $late eq ""} {
    return [list [get_full_name $cells] none none]
  }
  return [list [get_full_name $cells] $early $late]
}

# clock arrivals across every slice input, for the station-to-slice skew: a row for each slice's
# registers on average, clock gates and SRAMs left out, and a row for each input with the
# registers that launch and capture its shortest path, the one that hold is judged on
if {$level eq "flat" && [info exists ::env(FLAT_SKEW_OUT)]} {
  set out [open $::env(FLAT_SKEW_OUT) w]
  foreach instance $instances {
    set early 0.0
    set late 0.0
    set count 0
    foreach clock [get_pins -quiet $instance/*/CLK] {
      if {[string match ICG* [get_property [get_cells -of_objects $clock] ref_name]]} {
        continue
      }
      set first [get_property $clock arrival_min_rise]
      set last [get_property $clock arrival_max_rise]
      # a spare flop's clock pin is tied and has no arrival, which the timer gives as infinite
      if {![finite $first] || ![finite $last]} {
        continue
      }
      set early [expr {$early + $first}]
      set late [expr {$late + $last}]
      incr count
    }
    if {$count == 0} {
      puts $out [join [list mean $instance 0 none none] \t]
    } else {
      puts $out [join [list mean $instance $count [expr {$early / $count}] [expr {$late / $count}]] \t]
    }

    foreach pin [get_pins $instance/*] {
      set port [regsub {^.*/} [get_full_name $pin] ""]
      if {$port in {clk scan_en} || [get_property $pin direction] ne "input"} {
        continue
      }
      set path [lindex [find_timing_paths -through $pin -path_delay min] 0]
      if {$path eq ""} {
        puts $out [join [list input $instance $port none none none none none none] \t]
        continue
      }
      set launch [register_clock [$path startpoint]]
      set capture [register_clock [$path pin]]
      puts $out [join [concat input $instance $port $launch $capture] \t]
    }
  }
  close $out
}
