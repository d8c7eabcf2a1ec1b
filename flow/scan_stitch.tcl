set block [ord::get_db_block]

# chain k enters at u_core's scan_in[k] and leaves at its scan_out[k]
set scan_ports {
  {afe0_data[0] out_data[0]}
  {afe0_data[1] out_data[1]}
  {afe1_data[0] out_data[2]}
  {afe1_data[1] out_data[3]}
}
set strip_height 40.0

# The flow skips its first placement once the pads hold every port, and the
# chains are stitched by location, so the cells are placed here.
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced} {
  global_placement -skip_io -density [place_density_with_lb_addon]
}

proc pad_net {block port pin} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
      return [[$inst findITerm $pin] getNet]
    }
  }
  utl::error FLW 831 "no pad on port $port"
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

proc constant {net} {
  set source [driver $net]
  if {$source eq "NULL"} {
    return 0
  }
  set master [[[$source getInst] getMaster] getName]
  if {[string match sg13g2_tie* $master]} {
    return 1
  }
  if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
    return [constant [[input_of [$source getInst]] getNet]]
  }
  return 0
}

# The scan output is tied low in the RTL: it is the constant net nearest to
# the pad in the logic before it.
proc scan_exit {block port} {
  set queue [list [pad_net $block $port c2p]]
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    if {[constant $net]} {
      return $net
    }
    set source [driver $net]
    if {$source eq "NULL"} {
      continue
    }
    set master [[$source getInst] getMaster]
    if {[$master isSequential] || [$master isBlock] || [$master isPad]} {
      continue
    }
    foreach iterm [[$source getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend queue [$iterm getNet]
      }
    }
  }
  utl::error FLW 832 "no tied scan output before the pad of $port"
}

# Clock domain and polarity of a register: back through buffers, inverters,
# clock gates and the functional side of the test clock multiplexers to the
# pad or register that makes the clock.
proc clock_of {iterm} {
  set inverted 0
  set root ""
  for {set depth 0} {$depth < 64} {incr depth} {
    set source [driver [$iterm getNet]]
    if {$source eq "NULL"} {
      break
    }
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    set root [$inst getName]
    if {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
      set iterm [$inst findITerm A]
    } elseif {[string match sg13g2_buf_* $master]} {
      set iterm [$inst findITerm A]
    } elseif {$master eq "sg13g2_slgcp_1"} {
      set iterm [$inst findITerm CLK]
    } elseif {[string match sg13g2_mux2_* $master]} {
      set iterm [$inst findITerm A0]
    } else {
      break
    }
  }
  list $root $inverted
}

proc center {inst} {
  set box [$inst getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# scan flops, with each synchronizer's first stage glued to its second;
# the spare flops stay out of the chains
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && ![string match spare_* [$inst getName]]} {
    lappend flops $inst
  }
}

set second {}
foreach inst $flops {
  if {![regexp {(^|[./])meta(\[|\$|$)} [$inst getName]]} {
    continue
  }
  set readers {}
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "D" && [[$iterm getInst] findITerm SCD] ne "NULL"} {
      lappend readers [$iterm getInst]
    }
  }
  if {[llength $readers] != 1} {
    utl::error FLW 833 "synchronizer stage [$inst getName] feeds [llength $readers] registers"
  }
  dict set second [$inst getName] [lindex $readers 0]
}
set taken {}
dict for {first inst} $second {
  dict set taken [$inst getName] 1
}

# units of the chains: a flop, or a synchronizer's two stages
set units {}
foreach inst $flops {
  if {[dict exists $taken [$inst getName]]} {
    continue
  }
  set members [list $inst]
  if {[dict exists $second [$inst getName]]} {
    lappend members [dict get $second [$inst getName]]
  }
  lassign [center $inst] x y
  lassign [clock_of [$inst findITerm CLK]] domain falling
  lappend units [list $x $y $falling $members $domain]
}

# bands from north to south, each of a quarter of the flops
set total [llength $flops]
set units [lsort -real -decreasing -index 1 $units]
set bands {{} {} {} {}}
set count 0
foreach unit $units {
  set band [expr {min(3, $count * 4 / $total)}]
  lset bands $band [concat [lindex $bands $band] [list $unit]]
  incr count [llength [lindex $unit 3]]
}

# the highest entry takes the northern band
set entries {}
for {set chain 0} {$chain < 4} {incr chain} {
  lassign [lindex $scan_ports $chain] in out
  set net [pad_net $block $in p2c]
  set pad [[driver $net] getInst]
  lappend entries [list $chain [lindex [center $pad] 1] $net [scan_exit $block $out]]
}
set entries [lsort -real -decreasing -index 1 $entries]

# Within a band the falling-edge flops come first, so that no rising-edge
# flop feeds one and no lockup latch is needed. Each clock domain follows the
# last as a whole, which keeps crossings between domains to a few links. Each
# group runs in strips from west to east and back, an odd number of them, to
# end at the east.
proc snake {units strip_height} {
  if {![llength $units]} {
    return {}
  }
  set ys [lmap unit $units {lindex $unit 1}]
  set top [tcl::mathfunc::max {*}$ys]
  set bottom [tcl::mathfunc::min {*}$ys]
  set strips [expr {max(1, int(ceil(($top - $bottom) / $strip_height)))}]
  if {$strips % 2 == 0} {
    incr strips
  }
  set height [expr {max(1e-3, ($top - $bottom) / $strips)}]
  set keyed {}
  foreach unit $units {
    set strip [expr {min($strips - 1, int(($top - [lindex $unit 1]) / $height))}]
    set x [lindex $unit 0]
    lappend keyed [list $strip [expr {$strip % 2 ? -$x : $x}] $unit]
  }
  lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $item 2}
}

proc q_net {block inst} {
  set q [$inst findITerm Q]
  if {[$q getNet] eq "NULL"} {
    $q connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
  }
  $q getNet
}

set report {}
foreach band $bands entry $entries {
  lassign $entry chain pad_y head tail
  set order {}
  foreach edge {1 0} {
    set same_edge [lsearch -all -inline -index 2 $band $edge]
    foreach domain [lsort -unique [lmap unit $same_edge {lindex $unit 4}]] {
      lappend order {*}[snake [lsearch -all -inline -exact -index 4 $same_edge $domain] $strip_height]
    }
  }

  set net $head
  set length 0
  set falling_flops 0
  foreach unit $order {
    foreach inst [lindex $unit 3] {
      incr falling_flops [lindex $unit 2]
      [$inst findITerm SCD] connect $net
      set net [q_net $block $inst]
      incr length
    }
  }

  # the scan output's readers move to the last flop, and the tie logic goes
  foreach iterm [$tail getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  set source [driver $tail]
  while {$source ne "NULL"} {
    set inst [$source getInst]
    set upstream [input_of $inst]
    set feed [expr {$upstream eq "NULL" ? "NULL" : [$upstream getNet]}]
    set others 0
    foreach iterm [[$source getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        incr others
      }
    }
    if {$others} {
      break
    }
    set dead [$source getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $dead
    set source [expr {$feed eq "NULL" ? "NULL" : [driver $feed]}]
  }

  set domains [llength [lsort -unique [lmap unit $band {lindex $unit 4}]]]
  lappend report [format "chain %d  %5d flops  %4d on the falling edge  %d clock domains  in %s  out %s" $chain $length \
    $falling_flops $domains [lindex [lindex $scan_ports $chain] 0] [lindex [lindex $scan_ports $chain] 1]]
}

set file [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $file [join [lsort $report] \n]
close $file
puts [join [lsort $report] \n]
