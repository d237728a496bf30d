source $::env(FLOW_DIR)/setup.tcl
load_stage place
estimate_parasitics -placement

# hold at FF of every header and grant input, with ideal clocks. once the tree is built the
# inputs count from the registers' mean clock arrival, so a station needs padding for its hold
# time, the uncertainty, and as much as its own clock arrives after the mean
proc worst_hold {args} {
  set slacks [lmap path [find_timing_paths -path_delay min {*}$args] {get_property $path slack}]
  if {[llength $slacks] == 0} {
    error "hold: no path for $args"
  }
  return [tcl::mathfunc::min {*}$slacks]
}

set slacks {}
foreach port [get_ports {hdr*_valid hdr*_data[*] slot*_grant}] {
  lappend slacks [list [get_full_name $port] [worst_hold -from $port]]
}
set slacks [lsort -real -index 1 $slacks]
lassign [lindex $slacks 0] worst_port worst_slack

# what one hold buffer adds at FF, measured on the worst input and taken back
proc path_arrival {path} {
  get_property [lindex [get_property $path points] end] arrival
}

proc buffer_delay {port cell} {
  set path [lindex [find_timing_paths -from $port -path_delay min] 0]
  set endpoint [get_property $path endpoint]
  set before [path_arrival $path]
  set net [pin_net $endpoint]
  insert_buffer -buffer_cell $cell -load_pins [list $endpoint] -buffer_name hold_trial -net_name hold_trial_net
  estimate_parasitics -placement
  set after [path_arrival [lindex [find_timing_paths -from $port -path_delay min] 0]]
  remove_inserted_buffers $endpoint $net
  estimate_parasitics -placement
  return [expr {$after - $before}]
}

set report [open $reports/place_hold_ff.txt w]
proc line {text} {
  puts $::report $text
  puts "hold $text"
}
line [format "ff, ideal clocks: worst hold of %d header and grant inputs %.1f ps at %s, all paths %.1f ps" \
  [llength $slacks] $worst_slack $worst_port [sta::worst_slack -min]]

# the plan's delay cell is barred from layout repair (*xp*); a plain RVT buffer is not
foreach cell {HB4xp67_ASAP7_75t_R BUFx2_ASAP7_75t_R} {
  set delay [buffer_delay $worst_port $cell]
  foreach late {0 30 60} {
    set short 0
    set buffers 0
    foreach item $slacks {
      set need [expr {$late - [lindex $item 1]}]
      if {$need > 0} {
        incr short
        incr buffers [expr {int(ceil($need / $delay))}]
      }
    }
    line [format "%s adds %.1f ps: with the station clock %2d ps after the mean, %4d inputs short, %5d buffers" \
      $cell $delay $late $short $buffers]
  }
}
close $report
