# Scan chains in the order of the clock tree
#
# The chains were stitched by location after placement, before the tree
# existed, and about one link in three joined flops on different leaves of
# the tree. In the shift mode such a link sees the skew between the leaves
# and the derates on the whole clock path below their common buffer, and
# took a hold cell. Here each run of a chain that stays in one clock domain
# and on one edge is ordered again, leaf by leaf: the leaves in strips from
# west to east and back, and the flops of a leaf likewise. The run's first
# and last flops stay where they are, so the links into and out of it, and
# any cell on them, are kept.

proc order_inst_center {inst} {
  set box [$inst getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc order_driver {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_scan_flop {inst} {
  expr {[$inst findITerm SCD] ne "NULL" && ![string match spare_* [$inst getName]]}
}

# the scan flop whose Q drives this flop's SCD with no cell between
proc direct_predecessor {inst} {
  set driver [order_driver [[$inst findITerm SCD] getNet]]
  if {$driver eq "NULL" || [[$driver getMTerm] getName] ne "Q" || ![is_scan_flop [$driver getInst]]} {
    return NULL
  }
  return [$driver getInst]
}

# a synchronizer's second stage rides with its first
proc glued_to_predecessor {inst predecessor} {
  if {$predecessor eq "NULL" || ![regexp {(^|[./])meta(\[|\$|$)} [$predecessor getName]]} {
    return 0
  }
  expr {[[$inst findITerm D] getNet] eq [[$predecessor findITerm Q] getNet]}
}

# clock root and polarity of a flop, as the stitching took them: back
# through buffers, inverters, delay cells and clock gates, and through a
# test clock mux's functional input
proc order_clock_of {inst} {
  set iterm [$inst findITerm CLK]
  set inverted 0
  set root ""
  for {set depth 0} {$depth < 96} {incr depth} {
    set source [order_driver [$iterm getNet]]
    if {$source eq "NULL"} {
      break
    }
    set cell [$source getInst]
    set master [[$cell getMaster] getName]
    set root [$cell getName]
    if {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
      set iterm [$cell findITerm A]
    } elseif {[regexp {^sg13g2_(buf_|dlygate)} $master]} {
      set iterm [$cell findITerm A]
    } elseif {$master eq "sg13g2_slgcp_1"} {
      set iterm [$cell findITerm CLK]
    } elseif {[string match sg13g2_mux2_* $master]} {
      set iterm [$cell findITerm A0]
    } else {
      break
    }
  }
  list $root $inverted
}

# west to east and back in strips, by the centres given
proc order_snake {items strip_height} {
  if {[llength $items] < 2} {
    return $items
  }
  set ys [lmap item $items {lindex $item 2}]
  set top [tcl::mathfunc::max {*}$ys]
  set keyed {}
  foreach item $items {
    set strip [expr {int(($top - [lindex $item 2]) / $strip_height)}]
    set x [lindex $item 1]
    lappend keyed [list $strip [expr {$strip % 2 ? -$x : $x}] $item]
  }
  lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}
}

# ungated first, then fewer cells to the tap, then nearer
proc compare_keys {a b} {
  foreach index {0 1 2} {
    set x [lindex $a $index]
    set y [lindex $b $index]
    if {$x < $y} {
      return -1
    }
    if {$x > $y} {
      return 1
    }
  }
  return 0
}

# a chain's head: its scan input comes from a pad, through buffers alone
proc fed_by_pad {inst} {
  set net [[$inst findITerm SCD] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [order_driver $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match sg13g2_IOPad* $master]} {
      return 1
    }
    if {![regexp {^sg13g2_(buf_|dlygate)} $master]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# cells between a flop's clock pin and its tap, and whether a clock gate is
# among them
proc clock_depth {inst} {
  set iterm [$inst findITerm CLK]
  set depth 0
  set gated 0
  for {set step 0} {$step < 64} {incr step} {
    set driver [order_driver [$iterm getNet]]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    if {[regexp {^clock_[a-z0-9_]+_(registers|gates)$} [$cell getName]]} {
      break
    }
    set master [[$cell getMaster] getName]
    if {$master eq "sg13g2_slgcp_1"} {
      set gated 1
      set iterm [$cell findITerm CLK]
    } elseif {[regexp {^sg13g2_(buf_|inv_|dlygate)} $master]} {
      set iterm [$cell findITerm A]
    } else {
      break
    }
    incr depth
  }
  list $gated $depth
}

proc order_scan_chains {strip_height} {
  set block [ord::get_db_block]
  set flops [lmap inst [$block getInsts] {expr {[is_scan_flop $inst] ? $inst : [continue]}}]

  # the direct links of the chains
  set next {}
  set has_predecessor {}
  foreach inst $flops {
    set predecessor [direct_predecessor $inst]
    if {$predecessor ne "NULL"} {
      if {[dict exists $next [$predecessor getName]]} {
        utl::error FLW 871 "[$predecessor getName] drives the scan input of two flops"
      }
      dict set next [$predecessor getName] $inst
      dict set has_predecessor [$inst getName] $predecessor
    }
  }

  # runs of directly linked units in one domain and on one edge
  set runs {}
  foreach inst $flops {
    if {[dict exists $has_predecessor [$inst getName]]} {
      continue
    }
    set run {}
    set unit {}
    set key ""
    set current $inst
    while {$current ne ""} {
      set predecessor [expr {[dict exists $has_predecessor [$current getName]] ? [dict get $has_predecessor [$current getName]] : "NULL"}]
      if {[llength $unit] && [glued_to_predecessor $current $predecessor]} {
        lappend unit $current
      } else {
        set current_key [order_clock_of $current]
        if {[llength $unit]} {
          lappend run $unit
        }
        if {$key ne "" && $current_key ne $key} {
          lappend runs $run
          set run {}
        }
        set key $current_key
        set unit [list $current]
      }
      set current [expr {[dict exists $next [$current getName]] ? [dict get $next [$current getName]] : ""}]
    }
    lappend run $unit
    lappend runs $run
  }

  set moved 0
  set links 0
  set leaf_links_before 0
  set leaf_links_after 0
  foreach run $runs {
    if {[llength $run] < 4} {
      continue
    }
    set first [lindex $run 0]
    set last [lindex $run end]
    set inner [lrange $run 1 end-1]

    # A chain's first flop takes the tester's input early in the shift mode
    # and is padded for hold by as much as its clock comes late. The head
    # goes to the single flop, not behind a gate and nearest its tap, within
    # 300 um of the old head, which takes the fewest delay cells.
    set head_in [[[lindex $first 0] findITerm SCD] getNet]
    if {[llength $first] == 1 && [fed_by_pad [lindex $first 0]]} {
      lassign [order_inst_center [lindex $first 0]] hx hy
      set best {}
      foreach unit [concat [list $first] $inner] {
        if {[llength $unit] != 1} {
          continue
        }
        lassign [order_inst_center [lindex $unit 0]] ux uy
        set distance [expr {abs($ux - $hx) + abs($uy - $hy)}]
        if {$distance > 300} {
          continue
        }
        set key [list {*}[clock_depth [lindex $unit 0]] $distance]
        if {$best eq "" || [compare_keys $key $best_key] < 0} {
          set best $unit
          set best_key $key
        }
      }
      if {$best ne "" && $best ne $first} {
        set inner [lreplace $inner [lsearch -exact $inner $best] [lsearch -exact $inner $best]]
        lappend inner $first
        [[lindex $first 0] findITerm SCD] disconnect
        [[lindex $best 0] findITerm SCD] disconnect
        [[lindex $best 0] findITerm SCD] connect $head_in
        utl::info FLW 872 "chain head [[lindex $first 0] getName] ([join [clock_depth [lindex $first 0]] /]) gives way to [[lindex $best 0] getName] ([join [lrange $best_key 0 1] /]), [format %.0f [lindex $best_key 2]] um away"
        set first $best
      }
    }

    # the inner units by their leaf, leaves and flops in strips
    set by_leaf {}
    foreach unit $inner {
      set leaf [[order_driver [[[lindex $unit 0] findITerm CLK] getNet]] getInst]
      dict lappend by_leaf [$leaf getName] $unit
    }
    set leaves {}
    dict for {name units} $by_leaf {
      lappend leaves [list $name {*}[order_inst_center [$block findInst $name]]]
    }
    set order [list $first]
    foreach leaf [order_snake $leaves $strip_height] {
      set items [lmap unit [dict get $by_leaf [lindex $leaf 0]] {list $unit {*}[order_inst_center [lindex $unit 0]]}]
      foreach item [order_snake $items $strip_height] {
        lappend order [lindex $item 0]
      }
    }
    lappend order $last

    # count the links that change leaf, then stitch the new order
    foreach sequence [list $run $order] counter {leaf_links_before leaf_links_after} {
      for {set k 1} {$k < [llength $sequence]} {incr k} {
        set from [lindex [lindex $sequence [expr {$k - 1}]] end]
        set to [lindex [lindex $sequence $k] 0]
        if {[order_driver [[$from findITerm CLK] getNet]] ne [order_driver [[$to findITerm CLK] getNet]]} {
          incr $counter
        }
      }
    }
    for {set k 1} {$k < [llength $order]} {incr k} {
      set from [lindex [lindex $order [expr {$k - 1}]] end]
      set to [lindex [lindex $order $k] 0]
      set scan_in [$to findITerm SCD]
      set q [[$from findITerm Q] getNet]
      if {[$scan_in getNet] ne $q} {
        $scan_in disconnect
        $scan_in connect $q
        incr moved
      }
      incr links
    }
  }

  # every Q that now drives no scan input and nothing else leaves its net
  foreach inst $flops {
    set net [[$inst findITerm Q] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
      [$inst findITerm Q] disconnect
      odb::dbNet_destroy $net
    }
  }
  utl::info FLW 870 "scan runs in clock-tree order: $moved of $links links moved, links between leaves $leaf_links_before before and $leaf_links_after after"
}

# The scan inputs share their pads with AFE data. An AND with test_mode
# ahead of each chain's first flop keeps the pad off the chain in the
# functional mode, so that only the shift mode times the path, and hold
# repair may pad it as far as the shift mode's 24 ns leave. Straight from
# the pad, the path kept the functional mode's 8.68 ns crossing bound,
# which left the first flop of chain 1 short of hold unless its clock came
# from far up its tree. The gates go in here, beside the final heads: put
# in at the stitch, before global placement, they moved the placement and
# the tree enough to add 600 hold cells on the TAP's parallel load (run 40).
proc order_pad_output {port} {
  foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
      return [[$iterm getInst] findITerm p2c]
    }
  }
  utl::error FLW 873 "no pad on port $port"
}

proc gate_scan_inputs {ports} {
  set block [ord::get_db_block]
  set test_mode [[order_pad_output test_mode] getNet]
  set and2 [[ord::get_db] findMaster sg13g2_and2_1]
  set chain 0
  foreach port $ports {
    # setup repair may have rebuffered the pad's net with inverter pairs
    set heads {}
    set queue [list [list [[order_pad_output $port] getNet] 0]]
    while {[llength $queue]} {
      lassign [lindex $queue 0] net inverted
      set queue [lrange $queue 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          lappend heads $iterm
          if {$inverted} {
            utl::error FLW 876 "scan input $port reaches [$inst getName] inverted"
          }
        } elseif {[regexp {^sg13g2_(buf_|dlygate)} $master]} {
          lappend queue [list [[$inst findITerm X] getNet] $inverted]
        } elseif {[regexp {^sg13g2_inv_} $master]} {
          lappend queue [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
        }
      }
    }
    if {[llength $heads] != 1} {
      utl::error FLW 874 "scan input $port reaches [llength $heads] scan flops"
    }
    set scan_in [lindex $heads 0]
    set feed [$scan_in getNet]
    set gate [odb::dbInst_create $block $and2 scan_in_gate_$chain]
    lassign [order_inst_center [$scan_in getInst]] x y
    $gate setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $gate setPlacementStatus PLACED
    [$gate findITerm A] connect $feed
    [$gate findITerm B] connect $test_mode
    set gated [odb::dbNet_create $block scan_in_$chain]
    $scan_in disconnect
    [$gate findITerm X] connect $gated
    $scan_in connect $gated
    utl::info FLW 875 "scan input $port reaches [[$scan_in getInst] getName] through scan_in_gate_$chain"
    incr chain
  }
}
