# A port reaches its pad over a net with no routed wire, only the pins of
# the bond pad and the pad cell. The router's extraction still gives each
# such net about 1.6 pF, which sign-off leaves out as it takes the pads by
# their Liberty. The extra load slowed the board driver's edge to 2.4 ns and
# the input pads' falling delay with it, so these nets are read again after
# the extraction with their pins and no capacitance.
proc clear_pad_nets {file} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"} {
      lappend names [$net getName]
    }
  }
  write_spef -nets [get_nets $names] $file

  # port nodes are not in the name map, and their bus brackets need escapes
  set in [open $file]
  set lines [split [read $in] \n]
  close $in
  set out [open [file rootname $file]_cleared.spef w]
  set section ""
  set count 0
  foreach line $lines {
    if {[regexp {^\*(NAME_MAP|PORTS|D_NET|CONN|CAP|RES|END)} $line -> section]} {
      if {$section eq "D_NET"} {
        set line [lreplace $line 2 2 0]
        incr count
      }
    } elseif {$section in {CAP RES} && [llength $line] >= 3} {
      set fields [lmap field $line {
        expr {[string index $field 0] eq "*" ? $field : [string map {[ \\[ ] \\]} $field]}
      }]
      if {$section eq "CAP"} {
        lset fields end 0
      }
      set line [join $fields]
    }
    puts $out $line
  }
  close $out
  if {$count != [llength $names]} {
    utl::error FLW 940 "$count of [llength $names] port nets written for clearing"
  }
  read_spef [file rootname $file]_cleared.spef
  return $count
}

# Worst setup and hold of the paths from each input port and to each output
# port. Clock ports and the forwarded out_clk are left out.
proc report_port_slack {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set lines {}
  foreach {ports direction} [list [all_inputs] -from [all_outputs] -to] {
    foreach port $ports {
      set name [get_full_name $port]
      if {$name in $clock_ports} {
        continue
      }
      set line "port $name"
      foreach {delay check} {max setup min hold} {
        set slack -
        foreach path [find_timing_paths -path_delay $delay $direction $port -group_path_count 1 -endpoint_path_count 1] {
          set slack [format %.3f [get_property $path slack]]
        }
        append line " $check $slack"
      }
      lappend lines $line
    }
  }
  puts [join [lsort -dictionary $lines] \n]
}
