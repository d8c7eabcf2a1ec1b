# Run 62's three groups of paths at the fast grade, as launching clock pins
# and capturing data pins: the run table's merge select into bus, the
# indication word into the history unit's input stage and lane marks, and
# the gain product's stages. The flow levels their clocks after the tree is
# built (post_cts.tcl), and the group clock check reads them from the
# sign-off's layout (scripts/group_clocks.tcl).
set ::clock_groups {
  merge_bus {u_core/u_run_table/merge_set*/CLK u_core/u_run_table/merge_pick*/CLK} {u_core/u_run_table/bus*/D}
  indication {u_core/u_run_table/ind_word*/CLK u_core/u_history/staged_*/CLK} {u_core/u_history/lane_marks*/D u_core/u_history/staged_*/D}
  gain {u_core/u_tvg/magnitude2*/CLK u_core/u_tvg/gain2*/CLK u_core/u_tvg/upper3*/CLK u_core/u_tvg/lower3*/CLK}
    {u_core/u_tvg/level*/D u_core/u_tvg/upper3*/D u_core/u_tvg/lower3*/D}
}

proc clock_pin_of {pin} {
  foreach candidate [get_pins -of_objects [get_cells -of_objects $pin]] {
    if {[get_property $candidate is_register_clock]} {
      return $candidate
    }
  }
  return ""
}

# the worst path to each end of the groups: its group, start and end, its
# slack, the launch and capture clock pins, and the launch less the capture
# clock arrival
proc group_gaps {} {
  set gaps {}
  foreach {group starts patterns} $::clock_groups {
    set from [get_pins -quiet $starts]
    foreach end_pin [get_pins -quiet $patterns] {
      set path [lindex [find_timing_paths -path_delay max -from $from -to $end_pin] 0]
      if {$path eq ""} {
        continue
      }
      set start [get_property $path startpoint]
      set launch [clock_pin_of $start]
      set capture [clock_pin_of [get_property $path endpoint]]
      if {$launch eq "" || $capture eq ""} {
        continue
      }
      lappend gaps [dict create group $group start [get_full_name $start] end [get_full_name $end_pin] \
        slack [get_property $path slack] launch [get_full_name $launch] capture [get_full_name $capture] \
        gap [expr {[get_property $launch arrival_max_rise] - [get_property $capture arrival_max_rise]}]]
    }
  }
  return $gaps
}
