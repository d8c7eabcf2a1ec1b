source $::env(SCRIPTS_DIR)/load.tcl
foreach lib $::env([string toupper $::env(ECO_CORNER)]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ECO_INPUT)
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set ::start {}
foreach inst [$block getInsts] {
  dict set ::start [$inst getName] 1
}
set prefix u_core/u_gate_tracker/eco1
set touched_file $::env(ECO_WORK)/touched_nets.tcl

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 910 "no instance $name in the database"
  }
  return $inst
}

proc driver_of {net} {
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

proc center_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# every net whose pins change is routed again at the end
set ::touched {}
if {[file exists $touched_file]} {
  source $touched_file
}

# The shift enable's tree is kept from repair, so it is opened for the
# connection alone.
proc attach {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] 1
    set kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $kept
  }
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $kept
  dict set ::touched [$net getName] 1
}

proc save_touched {} {
  set file [open $::touched_file w]
  puts $file [list set ::touched $::touched]
  close $file
}

# The net of a buffer tree, the given one or another, with a load to spare
# under the fanout limit and its driver nearest the place given.
proc spare_net {net place} {
  set driver [driver_of $net]
  while {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    set net [[[$driver getInst] findITerm A] getNet]
    set driver [driver_of $net]
  }
  set best $net
  set best_distance -1
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
        set cell [$iterm getInst]
        if {[string match sg13g2_buf_* [[$cell getMaster] getName]]} {
          lappend queue [[$cell findITerm X] getNet]
        }
      }
    }
    set driver [driver_of $net]
    if {$loads >= 8 || $driver eq "NULL"} {
      continue
    }
    lassign [center_of [$driver getInst]] x y
    set distance [expr {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# clock root and polarity of a flop, back through the tree's buffers,
# delay cells, clock gates and the test clock mux's functional input
proc clock_of {inst} {
  set iterm [$inst findITerm CLK]
  set inverted 0
  set root ""
  for {set depth 0} {$depth < 96} {incr depth} {
    set source [driver_of [$iterm getNet]]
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

# delay cells ahead of the given ends, until each meets its margin
proc mend_hold {pins margin} {
  set delays {sg13g2_dlygate4sd1_1 0.09 sg13g2_dlygate4sd2_1 0.15 sg13g2_dlygate4sd3_1 0.30}
  set block [ord::get_db_block]
  set serial 0
  for {set round 0} {$round < 4} {incr round} {
    set count 0
    foreach pin $pins {
      set path [find_timing_paths -path_delay min -to $pin]
      if {$path eq "" || [get_property $path slack] >= $margin} {
        continue
      }
      set missing [expr {$margin - [get_property $path slack]}]
      foreach {cell delay} $delays {
        set chosen $cell
        if {$delay >= $missing} {
          break
        }
      }
      while {[$block findInst eco1_hold$serial] ne "NULL"} {
        incr serial
      }
      set iterm [sta::sta_to_db_pin $pin]
      lassign [center_of [$iterm getInst]] x y
      set old [$iterm getNet]
      insert_buffer -buffer_cell $chosen -load_pins $pin -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name eco1_hold$serial -net_name eco1_hold_net$serial
      dict set ::touched [$old getName] 1
      dict set ::touched eco1_hold_net$serial 1
      utl::info FLW 911 "[get_full_name $pin]: hold [format %.3f [get_property $path slack]] ns, $chosen ahead of it"
      incr count
    }
    if {!$count} {
      break
    }
  }
}

# only the cells that this session added move
proc legalize {} {
  set statuses {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::start [$inst getName]] && [$inst isPlaced]} {
      dict set statuses [$inst getName] [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {name status} $statuses {
    [find_inst $name] setPlacementStatus $status
  }
}

switch $::env(ECO_STEP) {
  netlist {
    source $::env(ECO_CONE)
    remove_fillers
    set ::new_insts {}

    # the old next state of the changed registers that stay
    set swept {}
    set dead {}
    foreach entry $eco_registers {
      set inst [$block findInst [lindex $entry 0]]
      if {$inst ne "NULL"} {
        set iterm [$inst findITerm D]
        set old [$iterm getNet]
        dict set ::touched [$old getName] 1
        $iterm disconnect
        lappend dead $old
      }
    }
    while {[llength $dead]} {
      set dead [lassign $dead net]
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset ::touched [$net getName]
        odb::dbNet_destroy $net
        continue
      }
      set driver [driver_of $net]
      if {$driver eq "NULL"} {
        continue
      }
      set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      set cell [$driver getInst]
      set master [[$cell getMaster] getName]
      if {$loads > 0 || [regexp {^(sg13g2_(s?dfr|dlh|dll|slgcp|lgcp|sighold|IOPad|tie)|RM_)} $master]} {
        continue
      }
      foreach iterm [$cell getITerms] {
        set input [$iterm getNet]
        if {$input ne "NULL" && [$iterm isInputSignal] && ![$input isSpecial]} {
          dict set ::touched [$input getName] 1
          lappend dead $input
        }
      }
      lappend swept "[$cell getName] $master"
      odb::dbInst_destroy $cell
      lappend dead $net
    }
    utl::info FLW 912 "[llength $swept] cells of the old cones removed: [join $swept {, }]"

    # a neighbour gives the new registers their clock, reset and shift enable
    set reference [find_inst $::env(ECO_REFERENCE)]
    set leaf [driver_of [[$reference findITerm CLK] getNet]]
    set leaf_buffer [$leaf getInst]
    set place_at [center_of $reference]

    # nets inside the cones, and where the others come from
    set nets {}
    proc net_for {name} {
      upvar nets nets eco_boundary_map map block block prefix prefix
      if {[dict exists $nets $name]} {
        return [dict get $nets $name]
      }
      if {[dict exists $map $name]} {
        lassign [dict get $map $name] kind inst pin
        if {$kind ne "pin"} {
          utl::error FLW 913 "net $name comes from a port, which no cone should reach"
        }
        set source [[find_inst $inst] findITerm $pin]
        set net [$source getNet]
        if {$net eq "NULL"} {
          utl::error FLW 914 "$inst/$pin has no net"
        }
        dict set nets $name $net
        return $net
      }
      set net [odb::dbNet_create $block ${prefix}_net[dict size $nets]]
      dict set nets $name $net
      return $net
    }
    set eco_boundary_map $eco_boundary

    # new registers, as scan flops
    set scan_twin {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 sg13g2_dfrbp_1 sg13g2_sdfrbp_1}
    set new_registers {}
    foreach entry $eco_registers {
      lassign $entry name master pins
      if {[$block findInst $name] ne "NULL"} {
        continue
      }
      set db_master [[ord::get_db] findMaster [dict get $scan_twin $master]]
      set inst [odb::dbInst_create $block $db_master $name]
      lappend ::new_insts $name
      lappend new_registers $inst
      set q [odb::dbNet_create $block [dict get $pins Q]]
      dict set nets [dict get $pins Q] $q
      attach [$inst findITerm Q] $q
      foreach pin {RESET_B SCE} {
        attach [$inst findITerm $pin] [spare_net [[$reference findITerm $pin] getNet] $place_at]
      }
    }

    # the cones
    foreach entry $eco_cells {
      lassign $entry name master pins
      set serial [llength $::new_insts]
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}_$serial]
      lappend ::new_insts ${prefix}_$serial
      foreach {pin net} $pins {
        attach [$inst findITerm $pin] [net_for $net]
      }
    }
    foreach entry $eco_registers {
      lassign $entry name master pins
      attach [[find_inst $name] findITerm D] [net_for [dict get $pins D]]
    }

    # A leaf of its own on the gate's tree, beside the one that clocks the
    # neighbour, as that leaf already drives the fanout limit.
    set clock_net [odb::dbNet_create $block ${prefix}_clock]
    $clock_net setSigType CLOCK
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] ${prefix}_clock_leaf]
    lappend ::new_insts ${prefix}_clock_leaf
    attach [$buffer findITerm A] [[$leaf_buffer findITerm A] getNet]
    attach [$buffer findITerm X] $clock_net
    foreach inst $new_registers {
      attach [$inst findITerm CLK] $clock_net
    }

    # A new gate starts amid the old cells that drive it, the rest at the
    # neighbour, and all are legalized around there.
    foreach name $::new_insts {
      set inst [find_inst $name]
      lassign $place_at x y
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set driver [driver_of [$iterm getNet]]
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK RESET_B SCE SCD} && $driver ne "NULL"
            && [dict exists $::start [[$driver getInst] getName]]} {
          lassign [center_of [$driver getInst]] x_driver y_driver
          lappend xs $x_driver
          lappend ys $y_driver
        }
      }
      if {[llength $xs]} {
        set x [expr {([tcl::mathop::+ {*}$xs] + [lindex $place_at 0]) / ([llength $xs] + 1)}]
        set y [expr {([tcl::mathop::+ {*}$ys] + [lindex $place_at 1]) / ([llength $ys] + 1)}]
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
    legalize

    # Two new flops go into each chain, at the link nearest to them whose
    # flops share the neighbour's clock root and edge.
    set heads {}
    set direct_links {}
    set next {}
    foreach inst [$block getInsts] {
      if {[$inst findITerm SCD] eq "NULL" || [lsearch -exact $new_registers $inst] >= 0} {
        continue
      }
      # back through the hold cells, inverters and lockup latches on the link
      set driver [driver_of [[$inst findITerm SCD] getNet]]
      set direct 1
      while {$driver ne "NULL" && [[$driver getInst] findITerm SCD] eq "NULL"} {
        set master [[[$driver getInst] getMaster] getName]
        if {[regexp {^sg13g2_(buf_|dlygate|inv_)} $master]} {
          set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
        } elseif {[string match sg13g2_dllrq_* $master]} {
          set direct 0
          set driver [driver_of [[[$driver getInst] findITerm D] getNet]]
        } else {
          break
        }
      }
      if {$driver ne "NULL" && [[$driver getMTerm] getName] eq "Q" && [[$driver getInst] findITerm SCD] ne "NULL"} {
        dict set next [[$driver getInst] getName] [list [$inst getName] $direct]
      } else {
        lappend heads [$inst getName]
      }
    }
    set chains {}
    foreach head $heads {
      set name $head
      set chain [list $name]
      set links {}
      while {[dict exists $next $name]} {
        lassign [dict get $next $name] following direct
        if {$direct} {
          lappend links [list $name $following]
        }
        set name $following
        lappend chain $name
      }
      if {[llength $chain] > 1} {
        lappend chains $chain
        dict set direct_links $head $links
      }
    }
    set chains [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $chains]
    if {[llength $chains] * 2 != [llength $new_registers]} {
      utl::error FLW 915 "[llength $chains] chains for [llength $new_registers] new flops"
    }
    set clock [clock_of $reference]
    set index 0
    foreach chain $chains {
      lassign [center_of [lindex $new_registers $index]] x0 y0
      set best ""
      set best_distance 0
      foreach link [dict get $direct_links [lindex $chain 0]] {
        lassign $link from to
        set to_inst [find_inst $to]
        lassign [center_of $to_inst] x y
        set distance [expr {abs($x - $x0) + abs($y - $y0)}]
        if {$best ne "" && $distance >= $best_distance} {
          continue
        }
        if {[clock_of [find_inst $from]] ne $clock || [clock_of $to_inst] ne $clock} {
          continue
        }
        set best [list $from $to]
        set best_distance $distance
      }
      if {$best eq ""} {
        utl::error FLW 916 "no link on the neighbour's clock in the chain from [lindex $chain 0]"
      }
      lassign $best from to
      set first [lindex $new_registers $index]
      set second [lindex $new_registers [expr {$index + 1}]]
      set scan_in [[find_inst $to] findITerm SCD]
      attach [$first findITerm SCD] [$scan_in getNet]
      attach [$second findITerm SCD] [[$first findITerm Q] getNet]
      attach $scan_in [[$second findITerm Q] getNet]
      utl::info FLW 917 "chain of [llength $chain] from [lindex $chain 0]: [$first getName] and [$second getName] between $from and $to, [format %.1f [ord::dbu_to_microns $best_distance]] um away"
      incr index 2
    }

    # the new leaf sits among its flops
    set xs 0
    set ys 0
    foreach inst $new_registers {
      lassign [center_of $inst] x y
      incr xs $x
      incr ys $y
    }
    set count [llength $new_registers]
    $buffer setLocation [expr {$xs / $count}] [expr {$ys / $count}]
    legalize

    # timing on the sign-off's wires of the start layout, and on estimates
    # for the nets that the ECO made or changed
    # The repair may buffer any net but resizes only the new cells.
    estimate_parasitics -placement
    read_spef $::env(ECO_SPEF)
    report_worst_slack -max
    dict for {name flag} $::start {
      set inst [$block findInst $name]
      if {$inst ne "NULL"} {
        $inst setDoNotTouch 1
      }
    }
    repair_design
    repair_timing -setup -setup_margin 0
    foreach inst [$block getInsts] {
      $inst setDoNotTouch 0
    }
    legalize
    report_worst_slack -max
    report_check_types -max_slew -max_capacitance -max_fanout -violators
  }

  hold {
    # ends of the changed paths: the new flops and the changed register's
    # next state, and the flops that now shift from a new one
    source $::env(ECO_CONE)
    set pins {}
    foreach entry $eco_registers {
      set inst [find_inst [lindex $entry 0]]
      foreach pin {D SCD} {
        lappend pins [get_pins "[$inst getName]/$pin"]
      }
      foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          lappend pins [get_pins "[[$iterm getInst] getName]/SCD"]
        }
      }
    }
    # and the flops of the leaves that now share their parent with the new
    # one, whose clock arrives a little later
    set parent [[[find_inst ${prefix}_clock_leaf] findITerm A] getNet]
    foreach iterm [$parent getITerms] {
      set output [[$iterm getInst] findITerm X]
      if {![$iterm isInputSignal] || $output eq "NULL"} {
        continue
      }
      foreach sink [[$output getNet] getITerms] {
        if {[[$sink getInst] findITerm SCD] ne "NULL" && [[$sink getMTerm] getName] eq "CLK"} {
          foreach pin {D SCD} {
            lappend pins [get_pins "[[$sink getInst] getName]/$pin"]
          }
        }
      }
    }
    estimate_parasitics -placement
    read_spef $::env(ECO_SPEF)
    report_worst_slack -min
    mend_hold [lsort -unique $pins] $::env(ECO_HOLD_MARGIN)
    legalize
    report_worst_slack -min
  }

  route {
    global_route -start_incremental
    set count 0
    dict for {name flag} $::touched {
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      # the router takes up a net whose pins change in this session
      foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $net
      }
      incr count
    }
    utl::info FLW 918 "$count nets to route again"
    global_route -end_incremental
    set route_args [list -output_drc $::env(REPORTS_DIR)/5_3_eco1_drc.rpt -verbose 1]
    detailed_route {*}$route_args
    for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
      repair_antennas
      detailed_route {*}$route_args
    }
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement
  }
}

save_touched
write_db $::env(ECO_OUTPUT)
write_sdc [file rootname $::env(ECO_OUTPUT)].sdc
