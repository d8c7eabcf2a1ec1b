set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]
set x0 [ord::dbu_to_microns [$core xMin]]
set y0 [ord::dbu_to_microns [$core yMin]]
set x1 [ord::dbu_to_microns [$core xMax]]
set y1 [ord::dbu_to_microns [$core yMax]]
set centerline [expr {($x0 + $x1) / 2.0}]

proc box_of {inst} {
  set box [$inst getBBox]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}
}

proc center_of {inst} {
  lassign [box_of $inst] a b c d
  list [expr {($a + $c) / 2.0}] [expr {($b + $d) / 2.0}]
}

proc pad_of {port} {
  foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  utl::error FLW 841 "no pad on port $port"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc loads_of {net} {
  lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}
}

proc is_register {inst} {
  set master [$inst getMaster]
  expr {[$master isSequential] && ![$master isBlock] && [$master findMTerm GCLK] eq "NULL"}
}

# SRAMs of one type, south to north and west to east
proc macros_of {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found [list $inst {*}[box_of $inst]]
    }
  }
  lmap item [lsort -real -index 1 [lsort -real -index 2 $found]] {lindex $item 0}
}

proc move_to {inst x y} {
  set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
  $inst setLocation [ord::microns_to_dbu [expr {$x - $width / 2.0}]] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
}

proc clock_buffer {name master x y input} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  move_to $inst $x $y
  [$inst findITerm A] connect $input
  # the net takes its own name, as netlist readers refuse a cell and a net alike
  set output [odb::dbNet_create [ord::get_db_block] ${name}_clock]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  return $output
}

# A tap drives registers on one buffer and clock gates, inverters and test
# clock muxes on another, so that the gated branches can be brought level
# with the registers after the tree is built.
proc clock_tap {name source x y} {
  set registers [clock_buffer ${name}_registers sg13g2_buf_8 $x $y $source]
  set gates [clock_buffer ${name}_gates sg13g2_buf_8 [expr {$x + 4}] $y $source]
  lappend ::clock_taps [dict create name $name x $x y $y registers $registers gates $gates]
}

proc attach {iterm tap} {
  $iterm disconnect
  if {[is_register [$iterm getInst]]} {
    $iterm connect [dict get $tap registers]
  } else {
    $iterm connect [dict get $tap gates]
  }
}

proc nearest_tap {inst taps} {
  lassign [center_of $inst] x y
  set best {}
  foreach tap $taps {
    set distance [expr {abs($x - [dict get $tap x]) + abs($y - [dict get $tap y])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $tap
      set best_distance $distance
    }
  }
  return $best
}

set ::clock_taps {}
set ::sram_taps {}
set ::trunk_nets {}

set delay_lines [macros_of *_256x32_*]
set law_table [lindex [macros_of *_512x16_*] 0]
set history [macros_of *_512x64_*]
if {[llength $delay_lines] != 4 || [llength $history] != 4 || $law_table eq ""} {
  utl::error FLW 842 "the clock plan needs 4 delay-line, 1 law-table and 4 history SRAMs"
}
lassign [box_of [lindex $delay_lines 0]] - row1_bottom - row1_top
lassign [box_of [lindex $delay_lines 3]] - row0_bottom - row0_top
lassign [box_of [lindex $history 0]] history_west north_band

# trunk up the centerline: root at the south edge, repeater in the gap of
# the AFE1 delay-line row, branch buffer in the gap of the AFE0 row
set root [[pad_of clk] findITerm p2c]
set root_net [$root getNet]
set sinks [loads_of $root_net]
set trunk_south [clock_buffer clock_root sg13g2_buf_16 $centerline [expr {$y0 + 2}] $root_net]
set trunk_north [clock_buffer clock_repeater sg13g2_buf_16 $centerline [expr {($row1_bottom + $row1_top) / 2.0}] $trunk_south]
set branch [clock_buffer clock_branch sg13g2_buf_16 $centerline [expr {$row0_top - 8}] $trunk_north]
lappend ::trunk_nets $root_net $trunk_south $trunk_north $branch

# In the shift mode the test clock muxes take the clock from the pad by a
# buffer of their own. Their trees run later than a core tap's, and this
# early start lets them be brought level with the core's registers.
set test_clock [clock_buffer clock_test sg13g2_buf_16 [expr {$centerline + 12}] [expr {$y0 + 2}] $root_net]
lappend ::trunk_nets $test_clock

# south band, logic band and west corridor
set south_top [expr {$row1_bottom - 20}]
foreach k {0 1 2} {
  clock_tap clock_south$k $trunk_south $centerline [expr {$y0 + ($south_top - $y0) * (2 * $k + 1) / 6.0}]
}
set logic_bottom [expr {$row1_top + 20}]
set logic_top [expr {$row0_bottom - 20}]
foreach k {0 1} {
  clock_tap clock_logic$k $trunk_north $centerline [expr {$logic_bottom + ($logic_top - $logic_bottom) * (2 * $k + 1) / 4.0}]
}
set corridor_x [expr {($x0 + $history_west - 20) / 2.0}]
set corridor_bottom [expr {$north_band - 20}]
foreach k {0 1 2} {
  clock_tap clock_corridor$k $branch $corridor_x [expr {$corridor_bottom + ($y1 - $corridor_bottom) * (2 * $k + 1) / 6.0}]
}
set core_taps $::clock_taps

# SRAM clock pins on their own buffers, early by their internal latency
proc sram_tap {name source x y macros} {
  set net [clock_buffer $name sg13g2_buf_8 $x $y $source]
  foreach macro $macros {
    set pin [$macro findITerm A_CLK]
    $pin disconnect
    $pin connect $net
  }
  lappend ::sram_taps [dict create name $name net $net type [string range [[[lindex $macros 0] getMaster] getName] 14 19]]
}
proc pin_x {macro} {
  set box [[[$macro getMaster] findMTerm A_CLK] getBBox]
  expr {[lindex [box_of $macro] 0] + [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]}
}
sram_tap clock_sram_row1 $trunk_south $centerline [expr {$row1_top + 24}] [lrange $delay_lines 0 1]
sram_tap clock_sram_row0 $trunk_north $centerline [expr {$row0_bottom - 28}] [lrange $delay_lines 2 3]
sram_tap clock_sram_law $trunk_north [pin_x $law_table] [expr {[lindex [box_of $law_table] 1] - 24}] [list $law_table]
foreach pair {{0 1} {2 3}} k {0 1} {
  set lower [lindex $history [lindex $pair 0]]
  set upper [lindex $history [lindex $pair 1]]
  set channel_y [expr {([lindex [box_of $lower] 3] + [lindex [box_of $upper] 1]) / 2.0 - 2}]
  sram_tap clock_sram_channel$k $branch [pin_x $lower] $channel_y [list $lower $upper]
}

# every other load of the pad goes to its nearest tap
foreach iterm $sinks {
  if {![[[$iterm getInst] getMaster] isBlock]} {
    attach $iterm [nearest_tap [$iterm getInst] $core_taps]
  }
}

# taps left without loads go
proc drop_empty_taps {} {
  set kept {}
  foreach tap $::clock_taps {
    foreach kind {registers gates} {
      set net [dict get $tap $kind]
      if {$net ne "NULL" && ![llength [loads_of $net]]} {
        odb::dbInst_destroy [[driver_of $net] getInst]
        odb::dbNet_destroy $net
        dict set tap $kind NULL
      }
    }
    lappend kept $tap
  }
  set ::clock_taps $kept
}

# AFE and TCK trees: each test clock mux sits at the core's edge opposite
# its pad, which drives no long wire, and feeds a pair of taps of its own
foreach port {afe0_clk afe1_clk tck} {
  set pad [pad_of $port]
  set mux [[lindex [loads_of [[$pad findITerm p2c] getNet]] 0] getInst]
  set output [[$mux findITerm X] getNet]
  set loads [loads_of $output]
  lassign [center_of $pad] x y
  set x [expr {min(max($x, $x0 + 10), $x1 - 30)}]
  set y [expr {min(max($y, $y0 + 10), $y1 - 10)}]
  move_to $mux $x $y
  set mux_test [$mux findITerm A1]
  $mux_test disconnect
  $mux_test connect $test_clock
  clock_tap clock_$port $output [expr {$x + 8}] $y
  set tap [lindex $::clock_taps end]
  foreach iterm $loads {
    attach $iterm $tap
  }
}

drop_empty_taps

# double width and spacing on the trunk and branch, kept to Metal4 and Metal5
# by the router's clock layers
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net $::trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# Nets for the tree builder: the taps and every net behind their clock
# gates. The flow copies each clock inverter next to its registers before
# the tree is built, so the inverters stay at the ends of the tap trees. The
# trunk and the SRAM taps stay as built.
set tree_nets {}
set queue {}
foreach tap $::clock_taps {
  foreach kind {registers gates} {
    if {[dict get $tap $kind] ne "NULL"} {
      lappend queue [dict get $tap $kind]
    }
  }
}
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[lsearch -exact $tree_nets [$net getName]] >= 0} {
    continue
  }
  lappend tree_nets [$net getName]
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [is_register $inst] || [[$iterm getMTerm] getName] eq "A1"
        || [string match sg13g2_inv_* [[$inst getMaster] getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
}
utl::info FLW 844 "clock trunk with [llength $::clock_taps] tap pairs and [llength $::sram_taps] SRAM taps, [llength $tree_nets] nets for the tree builder"

# The flow's own call then builds the local trees below the taps alone.
# The leaves aim at 150 ps of slew at the slow corner, about 90 ps at the
# typical one, against the 150 ps limit there. The builder's own aim, 84 ps
# at the slow corner, sized most leaves at 8 and 16. A leaf drives 8 pins at
# most, and the trunk's buffers are placed here, so no cell of the local
# trees needs the 16 size.
set ::env(CTS_ARGS) [list -clk_nets $tree_nets -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -repair_clock_nets -max_slew 0.15 \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8}]
