foreach lib $::env(LIB_FILES) { read_liberty $lib }

# The chip model is read under a board top with the chip's own ports, which
# are copied from the head of the flat netlist.
if {$::env(MODEL) ne ""} {
  read_liberty $::env(MODEL)
  set netlist [open $::env(NETLIST)]
  set names {}
  set declarations {}
  set connections {}
  while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range name]} {
      lappend names $name
      lappend declarations "$direction $range$name;"
      lappend connections ".$name\($name\)"
    } elseif {[regexp {^\s*(wire|sg13g2_|RM_)} $line]} {
      break
    }
  }
  close $netlist
  set board_netlist [file rootname $::env(PORT_SLACK)].v
  set board [open $board_netlist w]
  puts $board "module board ([join $names {, }]);"
  puts $board "  [join $declarations "\n  "]"
  puts $board "  $::env(TOP) chip ([join $connections {, }]);"
  puts $board "endmodule"
  close $board
  read_verilog $board_netlist
  link_design board
} else {
  read_verilog $::env(NETLIST)
  link_design $::env(TOP)
}

read_sdc $::env(SDC_FILE)
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
}

set period 0
foreach clock [all_clocks] {
  if {[get_full_name [get_property $clock sources]] eq "clk"} { set period [get_property $clock period] }
}
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts [format "RESULT setup %.6f hold %.6f period %.3f" [expr {$setup * 1e9}] [expr {$hold * 1e9}] $period]

# worst slack at each data port, with the period of the port's own clock
if {$::env(PORT_SLACK) ne ""} {
  set rows {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    foreach delay {max min} {
      if {[get_property $port direction] eq "input"} {
        set paths [find_timing_paths -from $port -path_delay $delay -group_path_count 1]
        set side startpoint_clock
      } else {
        set paths [find_timing_paths -to $port -path_delay $delay -group_path_count 1]
        set side endpoint_clock
      }
      foreach path $paths {
        set clock [get_property $path $side]
        set period [expr {$clock in {"" NULL} ? "-" : [format %.3f [get_property $clock period]]}]
        lappend rows [format "%s\t%s\t%.6f\t%s" $name $delay [get_property $path slack] $period]
      }
    }
  }
  set table [open $::env(PORT_SLACK) w]
  puts $table [join [lsort $rows] \n]
  close $table
}
