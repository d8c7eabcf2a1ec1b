# Run 62's three groups of paths lost up to 0.29 ns to their clock
# branches at the fast grade, and the respin levels the launch and capture
# branches of each within 0.1 ns (the group clock check). The taps are
# levelled at placement on estimated wires. On the routed wires of run 67,
# sign-off read two sets of capture registers 0.16 and 0.17 ns ahead of the
# registers launching their worst paths (bus[24] to bus[29] behind
# merge_pick[3] and [16], on another tap, and the history unit's input
# stage behind ind_word), where the estimate at placement gave at most
# 0.03 ns. This step times the routed database at the slow corner, the
# check's, and delays the clock of the registers on a path whose branches
# lie more than 0.05 ns apart. The router's extraction read these gaps at
# about two thirds of sign-off's (0.10 to 0.11 ns against 0.16 to 0.17 ns),
# hence the aim below the check's 0.1 ns. The hold steps that follow pad
# what the cells take from hold.
source [file join [file dirname [info script]] eco_common.tcl]
source [file join [file dirname [info script]] groups.tcl]
start_eco
set before [locations]
eco_slack

set aim 0.05
set cells {sg13g2_buf_1 0.10 sg13g2_buf_2 0.15 sg13g2_dlygate4sd1_1 0.26 sg13g2_dlygate4sd2_1 0.34}

proc worst_gap {gaps} {
  set worst 0.0
  foreach entry $gaps {
    if {abs([dict get $entry gap]) > abs($worst)} {
      set worst [dict get $entry gap]
    }
  }
  return $worst
}

# Sign-off can pick another of an end's paths as its worst, so every path
# from the groups' launching registers within 0.3 ns of the end's worst
# counts here.
proc near_gaps {} {
  set gaps {}
  foreach {group starts patterns} $::clock_groups {
    set from [get_pins -quiet $starts]
    foreach end_pin [get_pins -quiet $patterns] {
      set paths [find_timing_paths -path_delay max -from $from -to $end_pin -group_path_count 8 -endpoint_path_count 8 \
        -unique_paths_to_endpoint]
      if {![llength $paths]} {
        continue
      }
      set worst [get_property [lindex $paths 0] slack]
      foreach path $paths {
        if {[get_property $path slack] > $worst + 0.3} {
          continue
        }
        set launch [clock_pin_of [get_property $path startpoint]]
        set capture [clock_pin_of [get_property $path endpoint]]
        if {$launch eq "" || $capture eq ""} {
          continue
        }
        lappend gaps [dict create launch [get_full_name $launch] capture [get_full_name $capture] \
          gap [expr {[get_property $launch arrival_max_rise] - [get_property $capture arrival_max_rise]}]]
      }
    }
  }
  return $gaps
}

set gaps [near_gaps]
utl::info FLW 877 "groups: [llength $gaps] paths, launch less capture clock at most [format %+.3f [worst_gap $gaps]] ns"

# A register on a path outside the aim takes a delay ahead of its clock
# pin. Where that delay would put another of its paths in the groups
# outside the aim, the register at the far end of that path takes the same
# delay, and so on, so that such a cluster moves as one: the history unit's
# input stage captures from ind_word on another tap and from its own
# staged_valid on its own. A path inside a cluster keeps its gap, one that
# leaves it gains the delay and one that enters it loses it.
proc cluster_delay {seed gaps aim cells} {
  set cluster [dict create $seed 1]
  while {[dict size $cluster] <= 40} {
    set low 0.05
    set high 1.0
    set bounds {}
    foreach entry $gaps {
      set launch [dict get $entry launch]
      set capture [dict get $entry capture]
      set gap [dict get $entry gap]
      set inside_launch [dict exists $cluster $launch]
      set inside_capture [dict exists $cluster $capture]
      if {$inside_launch == $inside_capture} {
        continue
      }
      if {$inside_capture} {
        set from [expr {$gap - $aim}]
        set to [expr {$gap + $aim}]
        set outside $launch
      } else {
        set from [expr {-$aim - $gap}]
        set to [expr {$aim - $gap}]
        set outside $capture
      }
      set low [expr {max($low, $from)}]
      set high [expr {min($high, $to)}]
      lappend bounds [list $outside $from $to]
    }
    set cell ""
    foreach {candidate delay} $cells {
      if {$delay >= $low && $delay <= $high &&
          ($cell eq "" || abs($delay - ($low + $high) / 2) < abs($value - ($low + $high) / 2))} {
        set cell $candidate
        set value $delay
      }
    }
    if {$cell ne ""} {
      return [list [dict keys $cluster] $cell $value]
    }
    # the far ends of the paths that can't take the least delay needed
    set need 0.05
    foreach bound $bounds {
      set need [expr {max($need, [lindex $bound 1])}]
    }
    set grown 0
    foreach bound $bounds {
      if {[lindex $bound 2] < $need && ![dict exists $cluster [lindex $bound 0]]} {
        dict set cluster [lindex $bound 0] 1
        incr grown
      }
    }
    if {!$grown} {
      break
    }
  }
  return [list [dict keys $cluster] "" 0.0]
}

set block [ord::get_db_block]
set added 0
set done {}
set serial 0
foreach entry $gaps {
  set gap [dict get $entry gap]
  if {$gap <= $aim} {
    continue
  }
  set seed [dict get $entry capture]
  if {[dict exists $done $seed]} {
    continue
  }
  lassign [cluster_delay $seed $gaps $aim $cells] cluster cell value
  foreach pin $cluster {
    dict set done $pin 1
  }
  if {$cell eq ""} {
    utl::warn FLW 878 "$seed: [format %.3f $gap] ns off its group, no delay for its cluster of [llength $cluster]"
    continue
  }
  foreach pin $cluster {
    while {[$block findInst clock_level_group_$serial] ne "NULL"} {
      incr serial
    }
    set sta_pin [get_pins [string map {[ \\[ ] \\]} $pin]]
    set box [[sta::sta_to_db_pin $sta_pin] getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    insert_buffer -buffer_cell $cell -load_pins $sta_pin -location [list $x $y] \
      -buffer_name clock_level_group_$serial -net_name clock_level_group_$serial
    incr added
  }
  utl::info FLW 879 "$seed: [format %.3f $gap] ns off its group, $cell ahead of it and of [expr {[llength $cluster] - 1}] more"
  # the gaps as the cells leave them
  set moved {}
  foreach other $gaps {
    set shift 0.0
    if {[lsearch -exact $cluster [dict get $other launch]] >= 0} {
      set shift [expr {$shift + $value}]
    }
    if {[lsearch -exact $cluster [dict get $other capture]] >= 0} {
      set shift [expr {$shift - $value}]
    }
    dict set other gap [expr {[dict get $other gap] + $shift}]
    lappend moved $other
  }
  set gaps $moved
}
utl::info FLW 880 "groups: $added delay cells"

finish_eco $before
eco_slack
set gaps [group_gaps]
utl::info FLW 881 "groups after the cells: launch less capture clock at most [format %+.3f [worst_gap $gaps]] ns"
write_db $::env(ECO_OUTPUT)
write_sdc [file rootname $::env(ECO_OUTPUT)].sdc
