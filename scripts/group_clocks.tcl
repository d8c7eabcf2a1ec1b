foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

proc clock_pin {pin} {
  foreach candidate [get_pins -of_objects [get_cells -of_objects $pin]] {
    if {[get_property $candidate is_register_clock]} {
      return $candidate
    }
  }
  return ""
}

# The worst path to each end of run 62's three groups from their launching
# registers, with the clock arrival at both registers. The launch and
# capture branches must lie within GROUP_LIMIT of each other on every one.
set groups {
  merge_bus {u_core/u_run_table/merge_set*/CLK u_core/u_run_table/merge_pick*/CLK} {u_core/u_run_table/bus*/D}
  indication {u_core/u_run_table/ind_word*/CLK u_core/u_history/staged_*/CLK} {u_core/u_history/lane_marks*/D u_core/u_history/staged_*/D}
  gain {u_core/u_tvg/magnitude2*/CLK u_core/u_tvg/gain2*/CLK u_core/u_tvg/upper3*/CLK u_core/u_tvg/lower3*/CLK}
    {u_core/u_tvg/level*/D u_core/u_tvg/upper3*/D u_core/u_tvg/lower3*/D}
}
set limit $::env(GROUP_LIMIT)
set report [open $::env(REPORT) w]
set failed {}
foreach {group starts patterns} $groups {
  set count 0
  set worst_slack inf
  set worst_gap 0.0
  set from [get_pins -quiet $starts]
  foreach end_pin [get_pins -quiet $patterns] {
    set path [lindex [find_timing_paths -path_delay max -from $from -to $end_pin] 0]
    if {$path eq ""} {
      continue
    }
    set start [get_property $path startpoint]
    set launch [clock_pin $start]
    set capture [clock_pin [get_property $path endpoint]]
    if {$launch eq "" || $capture eq ""} {
      continue
    }
    set slack [get_property $path slack]
    set gap [expr {[get_property $launch arrival_max_rise] - [get_property $capture arrival_max_rise]}]
    puts $report [format "%s %.4f %+.4f %s %s" $group $slack $gap [get_full_name $start] [get_full_name $end_pin]]
    incr count
    set worst_slack [expr {min($worst_slack, $slack)}]
    if {abs($gap) > abs($worst_gap)} {
      set worst_gap $gap
    }
  }
  if {!$count} {
    puts "FAIL group clocks: no register-to-register path into $group"
    lappend failed $group
    continue
  }
  puts [format "%-11s %4d ends, worst slack %+.3f ns, launch less capture clock at most %+.3f ns" $group $count $worst_slack $worst_gap]
  if {abs($worst_gap) > $limit} {
    lappend failed $group
  }
}
close $report
if {[llength $failed]} {
  puts "FAIL group clocks: [join $failed {, }] outside $limit ns"
  exit 1
}
puts "PASS group clocks: launch and capture branches of every group within $limit ns"
