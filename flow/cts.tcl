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
  lmap item [lsort -real -index 2 [lsort -real -index 1 $found]] {lindex $item 0}
}

# macros of a list whose centre lies between two heights
proc macros_within {macros bottom top} {
  lmap macro $macros {
    lassign [center_of $macro] - y
    expr {$y > $bottom && $y < $top ? $macro : [continue]}
  }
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
lassign [box_of [lindex $delay_lines end]] - row0_bottom - row0_top
set row1 [macros_within $delay_lines $row1_bottom $row1_top]
set row0 [macros_within $delay_lines $row0_bottom $row0_top]
if {[llength $row1] != 2 || [llength $row0] != 2} {
  utl::error FLW 843 "delay-line rows of [llength $row1] and [llength $row0] SRAMs, expected two each"
}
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

# In the shift mode each AFE test clock mux takes the clock from the pad
# over a chain of its own: a buffer at the root, one beside each trunk
# buffer that it passes, and one halfway along its last leg, so that no leg
# is a bare wire of millimetres whose delay the placement can only guess.
# An AND with test_mode ahead of the chains keeps their wires still in the
# functional mode.
set test_enable [odb::dbInst_create $block [$db findMaster sg13g2_and2_2] clock_test_enable]
move_to $test_enable [expr {$centerline + 36}] [expr {$y0 + 2}]
[$test_enable findITerm A] connect $root_net
[$test_enable findITerm B] connect [[[pad_of test_mode] findITerm p2c] getNet]
set test_enabled [odb::dbNet_create $block clock_test_enabled]
$test_enabled setSigType CLOCK
[$test_enable findITerm X] connect $test_enabled
proc test_chain {port points input} {
  set net $input
  set index 0
  foreach point $points {
    lassign $point x y
    set net [clock_buffer clock_test_${port}_$index sg13g2_buf_16 $x $y $net]
    lappend ::trunk_nets $net
    incr index
  }
  return $net
}
lassign [center_of [[driver_of $trunk_north] getInst]] repeater_x repeater_y
lassign [center_of [[driver_of $branch] getInst]] branch_x branch_y
set test_clocks {}
foreach port {afe0_clk afe1_clk} k {1 2} {
  lassign [center_of [pad_of $port]] pad_x pad_y
  set mux_x [expr {min(max($pad_x, $x0 + 10), $x1 - 30)}]
  set mux_y [expr {min(max($pad_y, $y0 + 10), $y1 - 10)}]
  set points [list [list [expr {$centerline + 12 * $k}] [expr {$y0 + 2}]] [list [expr {$repeater_x + 12 * $k}] $repeater_y]]
  if {$mux_y > $branch_y} {
    lappend points [list [expr {$branch_x + 12 * $k}] $branch_y]
  }
  lassign [lindex $points end] last_x last_y
  lappend points [list [expr {($last_x + $mux_x) / 2.0}] [expr {($last_y + $mux_y) / 2.0}]]
  dict set test_clocks $port [test_chain $port $points $test_enabled]
}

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
sram_tap clock_sram_row1 $trunk_south $centerline [expr {$row1_top + 24}] $row1
sram_tap clock_sram_row0 $trunk_north $centerline [expr {$row0_bottom - 28}] $row0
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

# AFE trees: each test clock mux sits at the core's edge opposite its pad,
# which drives no long wire, and feeds a pair of taps of its own
foreach port {afe0_clk afe1_clk} {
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
  $mux_test connect [dict get $test_clocks $port]
  clock_tap clock_$port $output [expr {$x + 8}] $y
  set tap [lindex $::clock_taps end]
  foreach iterm $loads {
    attach $iterm $tap
  }
}

# The TCK tree is rooted beside the trunk buffer nearest to the centre of
# its registers, and its mux takes the test clock from that buffer's input,
# so that in the shift mode it stands in for the buffer. With its mux at the
# pad, the north-west corner, its registers came 0.27 to 0.38 ns after the
# core's at the fast corner. The pad reaches the mux over a wire with one
# repeater, which only the functional tck tree, with its 100 ns period,
# sees.
set pad [pad_of tck]
set pad_net [[$pad findITerm p2c] getNet]
set mux [[lindex [loads_of $pad_net] 0] getInst]
set output [[$mux findITerm X] getNet]
set loads [loads_of $output]
set sum_x 0.0
set sum_y 0.0
foreach iterm $loads {
  lassign [center_of [$iterm getInst]] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set x [expr {$sum_x / [llength $loads]}]
set y [expr {$sum_y / [llength $loads]}]
set nearest {}
foreach net [list $trunk_south $trunk_north $branch] {
  set buffer [[driver_of $net] getInst]
  lassign [center_of $buffer] bx by
  set distance [expr {abs($x - $bx) + abs($y - $by)}]
  if {$nearest eq "" || $distance < $nearest_distance} {
    set nearest $buffer
    set test_input [[$buffer findITerm A] getNet]
    set nearest_distance $distance
    set mux_x [expr {$bx + 16}]
    set mux_y $by
  }
}
utl::info FLW 855 "tck registers centred at [format %.0f,%.0f $x $y], mux beside [$nearest getName]"
set x $mux_x
set y $mux_y
move_to $mux $x $y
set mux_test [$mux findITerm A1]
$mux_test disconnect
$mux_test connect $test_input
lassign [center_of $pad] px py
set px [expr {min(max($px, $x0 + 10), $x1 - 30)}]
set py [expr {min(max($py, $y0 + 10), $y1 - 10)}]
set pad_wire [clock_buffer clock_tck_pad sg13g2_buf_8 $px $py $pad_net]
set pad_wire [clock_buffer clock_tck_repeater sg13g2_buf_8 [expr {($px + $x) / 2.0}] [expr {($py + $y) / 2.0}] $pad_wire]
set mux_func [$mux findITerm A0]
$mux_func disconnect
$mux_func connect $pad_wire
# The mux drives a buffer, and behind it one tap for each 512 of the mux's
# loads, where a clock gate counts as one, on bands of equal count from
# south to north. Most tck registers sit behind the configuration ring's
# four gates, so this is one tap today.
set tck_trunk [clock_buffer clock_tck_root sg13g2_buf_16 [expr {$x + 8}] $y $output]
set count [expr {max(1, round([llength $loads] / 512.0))}]
set sorted [lsort -real -index 2 [lmap iterm $loads {list $iterm {*}[center_of [$iterm getInst]]}]]
set size [expr {int(ceil([llength $sorted] / double($count)))}]
set tck_taps {}
for {set k 0} {$k < $count} {incr k} {
  set band [lrange $sorted [expr {$k * $size}] [expr {($k + 1) * $size - 1}]]
  set band_x [expr {[tcl::mathop::+ {*}[lmap item $band {lindex $item 1}]] / [llength $band]}]
  set band_y [expr {[tcl::mathop::+ {*}[lmap item $band {lindex $item 2}]] / [llength $band]}]
  clock_tap clock_tck$k $tck_trunk $band_x $band_y
  lappend tck_taps [lindex $::clock_taps end]
}
lappend ::trunk_nets $tck_trunk
foreach iterm $loads {
  attach $iterm [nearest_tap [$iterm getInst] $tck_taps]
}
utl::info FLW 857 "tck registers on $count taps"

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
