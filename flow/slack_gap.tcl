foreach name {LIB_FILES ROUTED_DB SDC_FILE GRADE PLATFORM_DIR RCX_RULES ENDS END_COUNT PORTS_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL slack gap: $name is not given"
    exit 1
  }
}

# the routed database at the slow corner, loaded as the ECO rounds load it
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ROUTED_DB)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] routed_rc.tcl]
source [file join [file dirname [info script]] port_timing.tcl]

# extraction, port nets cleared as in the ECO rounds
define_process_corner -ext_model_index 0 X
extract_for_timing $::env(RCX_RULES)
clear_pad_nets $::env(PORTS_SPEF)
report_worst_slack -max

# The worst path of each end, in order of slack, until END_COUNT ends run
# from one register to another. Ends at a port are left out, and those at
# an SRAM on either side are written as they come, with their kind.
proc on_block {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  expr {$iterm ne "NULL" && [[[$iterm getInst] getMaster] isBlock]}
}

proc clock_name {clock} {
  expr {$clock in {"" NULL} ? "-" : [get_full_name $clock]}
}

set out [open $::env(ENDS) w]
puts $out "end\tstart\tkind\tlaunch\tcapture\tslack_ns"
set count 0
set macros 0
set ports 0
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack] {
  set end [get_property $path endpoint]
  set start [get_property $path startpoint]
  if {[$end is_top_level_port] || [$start is_top_level_port]} {
    incr ports
    continue
  }
  if {[on_block $start]} {
    set kind "sram read"
  } elseif {[on_block $end]} {
    set kind "sram write"
  } else {
    set kind register
  }
  puts $out [format "%s\t%s\t%s\t%s\t%s\t%.4f" [get_full_name $end] [get_full_name $start] $kind \
    [clock_name [get_property $path startpoint_clock]] [clock_name [get_property $path endpoint_clock]] [get_property $path slack]]
  if {$kind ne "register"} {
    incr macros
  } elseif {[incr count] >= $::env(END_COUNT)} {
    break
  }
}
close $out
puts "slack gap: $count register ends and $macros SRAM ends written, $ports port ends passed over before them"
if {$count < $::env(END_COUNT)} {
  puts "FAIL slack gap: $count register ends found, $::env(END_COUNT) asked for"
  exit 1
}
