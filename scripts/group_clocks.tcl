foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# The worst path to each end of run 62's three groups from their launching
# registers, with the clock arrival at both registers. The launch and
# capture branches must lie within GROUP_LIMIT of each other on every one.
source [file join [file dirname [info script]] .. flow groups.tcl]
set limit $::env(GROUP_LIMIT)
set report [open $::env(REPORT) w]
set failed {}
set gaps [group_gaps]
foreach {group starts patterns} $::clock_groups {
  set count 0
  set worst_slack inf
  set worst_gap 0.0
  foreach entry $gaps {
    if {[dict get $entry group] ne $group} {
      continue
    }
    set slack [dict get $entry slack]
    set gap [dict get $entry gap]
    puts $report [format "%s %.4f %+.4f %s %s" $group $slack $gap [dict get $entry start] [dict get $entry end]]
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
