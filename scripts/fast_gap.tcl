foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design $::env(TOP)

read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# every setup end under the band, with both clock paths written out
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $::env(BAND) \
  -format full_clock_expanded -fields {fanout} -digits 3 > $::env(REPORT)
puts "ends under $::env(BAND) ns: [llength [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $::env(BAND)]]"
puts "worst setup [format %.4f [expr {[sta::worst_slack_cmd max] * 1e9}]] ns, total [format %.3f [expr {[sta::total_negative_slack_cmd max] * 1e9}]] ns"

# each SRAM type: the worst read into the logic and the worst path into its pins
set macros {}
foreach cell [get_cells -filter "ref_name =~ RM_IHPSG13*" *] {
  dict lappend macros [get_property $cell ref_name] $cell
}
dict for {master cells} $macros {
  set worst [dict create read {inf -} inputs {inf -}]
  foreach cell $cells {
    foreach pin [get_pins -of_objects $cell] {
      set name [get_property $pin lib_pin_name]
      set side [expr {[get_property $pin direction] eq "output" ? "read" : "inputs"}]
      if {$side eq "inputs" && ![regexp {^A_(ADDR|DIN|BM|MEN|WEN|REN)} $name]} {
        continue
      }
      set slack [get_property $pin slack_max]
      if {$slack < [lindex [dict get $worst $side] 0]} {
        dict set worst $side [list $slack [get_full_name $pin]]
      }
    }
  }
  puts [format "sram %s: %d macros, read %.3f ns at %s, inputs %.3f ns at %s" $master [llength $cells] \
    {*}[dict get $worst read] {*}[dict get $worst inputs]]
}

# worst setup and hold at each data port
source flow/port_timing.tcl
report_port_slack
