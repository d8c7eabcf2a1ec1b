foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_sdc $::env(SDC_FILE)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}

# the sign-off's own timing settings besides the SDC
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_spef $::env(SPEF)
puts "worst setup [format %.4f [expr {[sta::worst_slack_cmd max] * 1e9}]] ns"

# One search for each end, as a search with a long -to list can crash the
# timer. An end that is not found is written with a dash for its slack. The
# brackets of a register's name need escapes, and those of a macro's bus
# pin must stay bare.
set in [open $::env(ENDS)]
gets $in
set out [open $::env(SLACKS) w]
puts $out "end\tstart\tslack_ns"
set count 0
while {[gets $in line] >= 0} {
  set end [lindex [split $line \t] 0]
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $end]]
  if {![llength $pin]} {
    set pin [get_pins -quiet $end]
  }
  set path ""
  if {[llength $pin] == 1} {
    set path [lindex [find_timing_paths -path_delay max -to $pin -group_path_count 1 -endpoint_path_count 1] 0]
  }
  if {$path eq ""} {
    puts $out "$end\t-\t-"
    continue
  }
  puts $out [format "%s\t%s\t%.4f" $end [get_full_name [get_property $path startpoint]] [get_property $path slack]]
  incr count
}
close $out
close $in
puts "slack gap: $count ends timed"
