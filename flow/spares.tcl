# spare-cell islands on a staggered grid, placed and fixed before the logic
set block [ord::get_db_block]
set core [$block getCoreArea]
set ::spare_x0 [ord::dbu_to_microns [$core xMin]]
set ::spare_y0 [ord::dbu_to_microns [$core yMin]]
set ::spare_x1 [ord::dbu_to_microns [$core xMax]]
set ::spare_y1 [ord::dbu_to_microns [$core yMax]]

# cells of one island, in the order they are packed into its rows
set ::spare_mix {
  sdfrbpq_1 1
  slgcp_1 1
  buf_8 1
  dlygate4sd3_1 1
  buf_2 1
  mux2_1 1
  xor2_1 1
  a21oi_1 2
  o21ai_1 3
  nor2_1 2
  nand2_1 3
  inv_1 5
  tiehi 1
  antennanp 1
}
set ::spare_rows 3
set ::spare_tie_fanout 8

# islands stay clear of the clock trunk on the centerline and of the taps of
# the west corridor, where the tree builder and the levelling put their cells
set ::spare_keepouts {}
set centerline [expr {($::spare_x0 + $::spare_x1) / 2.0}]
lappend ::spare_keepouts [list [expr {$centerline - 40}] $::spare_y0 [expr {$centerline + 40}] $::spare_y1]
set history_west $::spare_x1
set north_band $::spare_y1
foreach inst [$block getInsts] {
  if {[string match *_512x64_* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    set history_west [expr {min($history_west, [ord::dbu_to_microns [$box xMin]])}]
    set north_band [expr {min($north_band, [ord::dbu_to_microns [$box yMin]])}]
  }
}
set corridor_x [expr {($::spare_x0 + $history_west - 20) / 2.0}]
lappend ::spare_keepouts [list [expr {$corridor_x - 40}] [expr {$north_band - 40}] [expr {$corridor_x + 40}] $::spare_y1]
# and of the SRAM clock pins, whose taps sit in the pin channels
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [[$inst findITerm A_CLK] getBBox]
    set pin_x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set pin_y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    lappend ::spare_keepouts [list [expr {$pin_x - 40}] [expr {$pin_y - 60}] [expr {$pin_x + 40}] [expr {$pin_y + 60}]]
  }
}
set ::spare_blocked {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  lappend ::spare_blocked [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
lappend ::spare_keepouts {*}$::spare_blocked

# row segments by their bottom edge, with the site width and row height
set ::spare_segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [ord::dbu_to_microns [$box yMin]]
  dict lappend ::spare_segments [format %.3f $y] [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
  dict set ::spare_orients [format %.3f $y] [$row getOrient]
  set site [$row getSite]
  set ::spare_site [ord::dbu_to_microns [$site getWidth]]
  set ::spare_row_height [ord::dbu_to_microns [$site getHeight]]
}
set ::spare_row_bottoms [lsort -real [dict keys $::spare_segments]]

# cells of an island packed into its rows, widest first onto the shortest row
set ::spare_cells {}
set row_widths [lrepeat $::spare_rows 0.0]
foreach {type count} $::spare_mix {
  set master [[ord::get_db] findMaster sg13g2_$type]
  if {$master eq "NULL"} {
    utl::error FLW 950 "no master sg13g2_$type"
  }
  set width [ord::dbu_to_microns [$master getWidth]]
  for {set k 1} {$k <= $count} {incr k} {
    set shortest 0
    for {set row 1} {$row < $::spare_rows} {incr row} {
      if {[lindex $row_widths $row] < [lindex $row_widths $shortest]} {
        set shortest $row
      }
    }
    lappend ::spare_cells [list ${type}_$k $master $shortest [lindex $row_widths $shortest]]
    lset row_widths $shortest [expr {[lindex $row_widths $shortest] + $width}]
  }
}

# tie cells go at the ends of the rows, one for every eight inputs
set inputs 0
foreach cell $::spare_cells {
  foreach mterm [[lindex $cell 1] getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
      incr inputs
    }
  }
}
set tie_master [[ord::get_db] findMaster sg13g2_tielo]
set tie_width [ord::dbu_to_microns [$tie_master getWidth]]
set ::spare_ties [expr {($inputs + $::spare_tie_fanout - 1) / $::spare_tie_fanout}]
for {set k 1} {$k <= $::spare_ties} {incr k} {
  set shortest 0
  for {set row 1} {$row < $::spare_rows} {incr row} {
    if {[lindex $row_widths $row] < [lindex $row_widths $shortest]} {
      set shortest $row
    }
  }
  lappend ::spare_cells [list tie_$k $tie_master $shortest [lindex $row_widths $shortest]]
  lset row_widths $shortest [expr {[lindex $row_widths $shortest] + $tie_width}]
}
set ::spare_width [expr {ceil([tcl::mathfunc::max {*}$row_widths] / $::spare_site) * $::spare_site}]
set ::spare_height [expr {$::spare_rows * $::spare_row_height}]

proc spare_free {x y} {
  set margin 5.0
  set x_low [expr {$x - $margin}]
  set x_high [expr {$x + $::spare_width + $margin}]
  set index [lsearch -exact -real $::spare_row_bottoms $y]
  if {$index < 0} {
    return 0
  }
  for {set row 0} {$row < $::spare_rows} {incr row} {
    set bottom [lindex $::spare_row_bottoms [expr {$index + $row}]]
    if {$bottom eq "" || abs($bottom - ($y + $row * $::spare_row_height)) > 0.01} {
      return 0
    }
    set inside 0
    foreach segment [dict get $::spare_segments [format %.3f $bottom]] {
      if {[lindex $segment 0] <= $x_low && [lindex $segment 1] >= $x_high} {
        set inside 1
      }
    }
    if {!$inside} {
      return 0
    }
  }
  set y_high [expr {$y + $::spare_height}]
  foreach box $::spare_keepouts {
    lassign $box bx0 by0 bx1 by1
    if {$x_high > $bx0 && $x_low < $bx1 && $y_high > $by0 && $y < $by1} {
      return 0
    }
  }
  return 1
}

# search outwards from a grid point, nearest free place first
set reach 250.0
set ::spare_offsets {}
set steps_x [expr {int($reach / ($::spare_site * 10))}]
set steps_y [expr {int($reach / $::spare_row_height)}]
for {set i -$steps_x} {$i <= $steps_x} {incr i} {
  for {set j -$steps_y} {$j <= $steps_y} {incr j} {
    set dx [expr {$i * $::spare_site * 10}]
    set dy [expr {$j * $::spare_row_height}]
    if {abs($dx) + abs($dy) <= $reach} {
      lappend ::spare_offsets [list [expr {abs($dx) + abs($dy)}] $dx $dy]
    }
  }
}
set ::spare_offsets [lsort -real -index 0 $::spare_offsets]

proc spare_place_for {cx cy} {
  set x_start [expr {$::spare_x0 + round(($cx - $::spare_width / 2.0 - $::spare_x0) / $::spare_site) * $::spare_site}]
  set row_start [expr {$::spare_y0 + round(($cy - $::spare_height / 2.0 - $::spare_y0) / $::spare_row_height) * $::spare_row_height}]
  foreach offset $::spare_offsets {
    lassign $offset - dx dy
    set x [expr {$x_start + $dx}]
    set y [format %.3f [expr {$row_start + $dy}]]
    if {[spare_free $x $y]} {
      return [list $x $y]
    }
  }
  return {}
}

# grid points: rows of islands every pitch_y, islands of a row every
# 2 * pitch_x, every other row shifted by pitch_x
set pitch_x $::env(SPARE_PITCH_X)
set pitch_y $::env(SPARE_PITCH_Y)
set islands {}
set grid_row 0
for {set grid_y [expr {$::spare_y0 + $::env(SPARE_OFFSET_Y)}]} {$grid_y < $::spare_y1 + $pitch_y / 2.0} {set grid_y [expr {$grid_y + $pitch_y}]} {
  set cy [expr {min($grid_y, $::spare_y1)}]
  set first [expr {$::spare_x0 + $::env(SPARE_OFFSET_X) + ($grid_row % 2) * $pitch_x}]
  while {$first - 2 * $pitch_x > $::spare_x0 - $pitch_x} {
    set first [expr {$first - 2 * $pitch_x}]
  }
  for {set grid_x $first} {$grid_x < $::spare_x1 + $pitch_x} {set grid_x [expr {$grid_x + 2 * $pitch_x}]} {
    set cx [expr {min(max($grid_x, $::spare_x0), $::spare_x1)}]
    set place [spare_place_for $cx $cy]
    if {$place eq ""} {
      utl::warn FLW 951 "no place for a spare island near ([format %.1f $cx], [format %.1f $cy])"
      continue
    }
    lappend islands [list $cx $cy {*}$place]
    lassign $place x y
    lappend ::spare_keepouts [list [expr {$x - 20}] [expr {$y - 20}] [expr {$x + $::spare_width + 20}] [expr {$y + $::spare_height + 20}]]
  }
  incr grid_row
}

# Sites left over the reach from every island, beside the macros and the
# trunk, get an island at the nearest free place. The rows of the routing
# strip are left out, as no cell may stand there.
set ::spare_reach $::env(SPARE_REACH)
source [file join [file dirname [info script]] intervals.tcl]

proc spare_uncovered {islands} {
  foreach bottom $::spare_row_bottoms {
    set middle [expr {$bottom + $::spare_row_height / 2.0}]
    set open [dict get $::spare_segments [format %.3f $bottom]]
    foreach box $::spare_blocked {
      lassign $box bx0 by0 bx1 by1
      if {$middle > $by0 && $middle < $by1} {
        set open [cut_out $open $bx0 $bx1]
      }
    }
    foreach entry $islands {
      lassign $entry - - x y
      set dy [expr {max($y - $middle, 0, $middle - $y - $::spare_height)}]
      set left [expr {$::spare_reach - $dy - 0.5}]
      if {$left > 0} {
        set open [cut_out $open [expr {$x - $left}] [expr {$x + $::spare_width + $left}]]
      }
    }
    foreach interval $open {
      lassign $interval a b
      if {$b - $a > $::spare_site / 2.0} {
        return [list [expr {($a + $b) / 2.0}] $middle]
      }
    }
  }
  return {}
}

for {set added 0} {$added < 16} {incr added} {
  set point [spare_uncovered $islands]
  if {$point eq ""} {
    break
  }
  lassign $point cx cy
  set place [spare_place_for $cx $cy]
  if {$place eq ""} {
    utl::error FLW 954 "no place for a spare island near the uncovered site ([format %.1f $cx], [format %.1f $cy])"
  }
  utl::info FLW 955 "an island added for the site ([format %.1f $cx], [format %.1f $cy])"
  lappend islands [list $cx $cy {*}$place]
  lassign $place x y
  lappend ::spare_keepouts [list [expr {$x - 20}] [expr {$y - 20}] [expr {$x + $::spare_width + 20}] [expr {$y + $::spare_height + 20}]]
}
if {[spare_uncovered $islands] ne ""} {
  utl::error FLW 956 "sites stay over $::spare_reach um from every spare island"
}

# islands that no site needs go, those furthest from their grid points first
proc spare_shift {entry} {
  lassign $entry cx cy x y
  expr {abs($x + $::spare_width / 2.0 - $cx) + abs($y + $::spare_height / 2.0 - $cy)}
}
foreach entry [lsort -real -decreasing -command {apply {{a b} {expr {[spare_shift $a] < [spare_shift $b] ? -1 : [spare_shift $a] > [spare_shift $b]}}}} $islands] {
  set others [lsearch -all -inline -not -exact $islands $entry]
  if {[spare_uncovered $others] eq ""} {
    set islands $others
  }
}

# the cells, their tie nets and their fixed places
set island 0
set area 0.0
foreach entry $islands {
  lassign $entry cx cy x y
  incr island
  set prefix [format spare_%02d $island]
  set made {}
  foreach cell $::spare_cells {
    lassign $cell name master row offset
    set inst [odb::dbInst_create $block $master ${prefix}_$name]
    set bottom [format %.3f [expr {$y + $row * $::spare_row_height}]]
    $inst setOrient [dict get $::spare_orients $bottom]
    $inst setLocation [ord::microns_to_dbu [expr {$x + $offset}]] [ord::microns_to_dbu $bottom]
    $inst setPlacementStatus FIRM
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    dict set made $name $inst
  }
  set pins {}
  dict for {name inst} $made {
    if {[string match tie_* $name]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend pins $iterm
      }
    }
  }
  for {set k 1} {$k <= $::spare_ties} {incr k} {
    set net [odb::dbNet_create $block ${prefix}_low_$k]
    [[dict get $made tie_$k] findITerm L_LO] connect $net
    foreach iterm [lrange $pins [expr {($k - 1) * $::spare_tie_fanout}] [expr {$k * $::spare_tie_fanout - 1}]] {
      $iterm connect $net
    }
    $net setDoNotTouch 1
  }
  dict for {name inst} $made {
    $inst setDoNotTouch 1
  }
  utl::info FLW 952 "$prefix at ([format %.2f $x], [format %.2f $y]), [format %.1f [expr {abs($x + $::spare_width / 2.0 - $cx) + abs($y + $::spare_height / 2.0 - $cy)}]] um from its grid point"
}
utl::info FLW 953 "$island spare islands of [llength $::spare_cells] cells, [format %.2f $::spare_width] x [format %.2f $::spare_height] um, [format %.1f $area] um2"
