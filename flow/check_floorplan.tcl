set failures 0
proc verdict {name ok text} {
  global failures
  puts [format "%-12s %s  %s" $name [expr {$ok ? "pass" : "FAIL"}] $text]
  if {!$ok} {
    incr failures
  }
}

proc setting {text name} {
  if {![regexp -line "^\\s*(?:export\\s+)?$name\\s*\[?:\]?=\\s*(.*?)\\s*$" $text -> value]} {
    error "$name is not set in $::env(FLOW_CONFIG)"
  }
  return $value
}

proc microns {value} {
  ord::dbu_to_microns $value
}

# cell area of the core in the synthesis' table of units
proc synthesized_area {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp -line {^core\s+(?:\S+\s+){5}(\S+)\s*$} $text -> area]} {
    error "no core row in $file"
  }
  return $area
}

# pins of this name that a net reaches, through buffers and inverters or,
# with a depth above 0, through any unclocked cell down to that many levels
proc readers {net pin depth} {
  set found {}
  set nets [list $net]
  for {set level 0} {$level < 24 && [llength $nets]} {incr level} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq $pin} {
          lappend found $iterm
        } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] || [string match sg13g2_dlygate* $master]
                  || [string match scan_in_gate_* [$inst getName]]
                  || ($level < $depth && [[$inst getMaster] isCore] && [[$inst getMaster] findMTerm CLK] eq "NULL")} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

source [file join [file dirname [info script]] intervals.tcl]
source [file join [file dirname [info script]] .. scripts spare_cells.tcl]

proc check {} {
  foreach name {PLACED_DEF PLATFORM_DIR SRAM_DIR SRAM_MACROS PAD_LIST FLOW_CONFIG SYNTH_UNITS} {
    if {![info exists ::env($name)]} {
      error "$name is not given"
    }
  }
  set files [list $::env(PLACED_DEF) $::env(PAD_LIST) $::env(FLOW_CONFIG) $::env(SYNTH_UNITS)]
  foreach lef {sg13g2_tech sg13g2_stdcell sg13g2_io bondpad_70x70} {
    lappend files $::env(PLATFORM_DIR)/lef/$lef.lef
  }
  foreach macro $::env(SRAM_MACROS) {
    lappend files $::env(SRAM_DIR)/lef/$macro.lef
  }
  foreach file $files {
    if {![file readable $file]} {
      error "missing input $file"
    }
  }
  foreach file [lrange $files 4 end] {
    read_lef $file
  }
  read_def $::env(PLACED_DEF)
  source $::env(PAD_LIST)
  set spares [spare_cells [ord::get_db_block]]

  set config [read [set channel [open $::env(FLOW_CONFIG)]]]
  close $channel
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set core [$block getCoreArea]

  # utilization of the placed core, cells and macros
  set macros {}
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      lappend macros $inst
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isCore]} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  # The outline is sized for 53% of the synthesized cells plus 20% for scan,
  # clock tree and repair, and the macros.
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set synthesized [synthesized_area $::env(SYNTH_UNITS)]
  # final cell area over synthesized: 880,481 over 647,156 um2 in the first full pass (run 22)
  set projected [expr {100.0 * (1.36 * $synthesized + $macro_area) / $core_area}]
  set placed [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  verdict utilization [expr {$projected >= 52.0 && $projected <= 54.0}] \
    [format "projected %.1f%% (52 to 54), placed %.1f%%, core %.2f x %.2f um" \
       $projected $placed [microns [$core dx]] [microns [$core dy]]]

  # macros: nine, R0 or MX, inside the core, apart, with halos and channels
  set halo [lindex [setting $config MACRO_PLACE_HALO] 0]
  verdict halo [expr {$halo >= 20}] "MACRO_PLACE_HALO $halo um (at least 20)"
  set turned {}
  set outside {}
  foreach inst $macros {
    if {[$inst getOrient] ni {R0 MX}} {
      lappend turned "[$inst getName] [$inst getOrient]"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend outside [$inst getName]
    }
  }
  verdict macros [expr {[llength $macros] == 9 && ![llength $outside]}] "[llength $macros] SRAMs (9), outside the core: [llength $outside]"
  verdict orientation [expr {![llength $turned]}] "R0 or MX only[expr {[llength $turned] ? ": $turned" : ""}]"

  set narrow {}
  foreach one $macros {
    foreach other $macros {
      if {[$one getName] >= [$other getName]} {
        continue
      }
      set a [$one getBBox]
      set b [$other getBBox]
      set dx [expr {max([$a xMin] - [$b xMax], [$b xMin] - [$a xMax])}]
      set dy [expr {max([$a yMin] - [$b yMax], [$b yMin] - [$a yMax])}]
      if {$dx < 0 && $dy < 0} {
        lappend narrow "[$one getName] overlaps [$other getName]"
        continue
      }
      set gap [microns [expr {max($dx, $dy)}]]
      # pins lie on the bottom edge in R0 and on the top edge in MX
      set lower [expr {[$a yMin] < [$b yMin] ? $one : $other}]
      set upper [expr {$lower eq $one ? $other : $one}]
      set facing [expr {$dx < 0 && ([$lower getOrient] eq "MX" || [$upper getOrient] eq "R0")}]
      set least [expr {$facing ? 60.0 : 2.0 * $halo}]
      if {$gap < $least} {
        lappend narrow [format "%s to %s %.1f um (at least %.0f)" [$one getName] [$other getName] $gap $least]
      }
    }
  }
  verdict channels [expr {![llength $narrow]}] "[expr {[llength $narrow] ? [join $narrow {; }] : "halos clear, 60 um or more where pins face"}]"

  # no row, and no cell, inside a macro's halo
  set crowded {}
  foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - [ord::microns_to_dbu $halo]}]
    set y0 [expr {[$box yMin] - [ord::microns_to_dbu $halo]}]
    set x1 [expr {[$box xMax] + [ord::microns_to_dbu $halo]}]
    set y1 [expr {[$box yMax] + [ord::microns_to_dbu $halo]}]
    foreach row [$block getRows] {
      set r [$row getBBox]
      if {[$r xMin] < $x1 && [$r xMax] > $x0 && [$r yMin] < $y1 && [$r yMax] > $y0} {
        lappend crowded "[$row getName] in the halo of [$inst getName]"
        break
      }
    }
  }
  # Global placement may leave cells over a macro, which legalization moves
  # into the rows, so they are only counted.
  set inside 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isCore]} {
      continue
    }
    lassign [$inst getLocation] x y
    foreach macro $macros {
      set box [$macro getBBox]
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        incr inside
        break
      }
    }
  }
  verdict keep-outs [expr {![llength $crowded]}] \
    "rows in halos: [llength $crowded][expr {[llength $crowded] ? " ([lindex $crowded 0])" : ""}], cells over macros before legalization: $inside"

  # pads on their sides, in board order
  set wrong {}
  set masters [dict create]
  dict for {supply master} $supply_masters {
    dict set masters $master $supply
  }
  set found [dict create west {} east {} north {} south {}]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_IOPad* $master]} {
      continue
    }
    set box [$inst getBBox]
    set distances [list \
      west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
      south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
    set side [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
    if {[dict exists $masters $master]} {
      set name [dict get $masters $master]
    } else {
      set name {}
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] eq "pad" && [$iterm getNet] ne "NULL"} {
          foreach bterm [[$iterm getNet] getBTerms] {
            set name [$bterm getName]
          }
        }
      }
    }
    set along [expr {$side in {west east} ? [$box yMin] : [$box xMin]}]
    dict lappend found $side [list $along $name]
  }
  set pads 0
  dict for {side expected} $board_order {
    set placed [lmap item [lsort -integer -index 0 [dict get $found $side]] {lindex $item 1}]
    incr pads [llength $placed]
    if {$placed ne [lrange $expected 0 end]} {
      lappend wrong "$side: $placed"
    }
  }
  verdict pads [expr {![llength $wrong] && $pads == 80}] \
    "$pads pads[expr {[llength $wrong] ? ", out of board order: [join $wrong {; }]" : ", every side in board order"}]"

  # scan chains, from the scan inputs' pads along SCD and Q, through each
  # chain's test_mode gate and the buffers and hold delay cells that
  # placement adds; a used spare flop belongs in a chain
  set flops 0
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL" && (![dict exists $spares [$inst getName]]
        || [dict get $spares [$inst getName] state] eq "used")} {
      incr flops
    }
  }
  set lengths {}
  set broken {}
  foreach port {afe0_data[0] afe0_data[1] afe1_data[0] afe1_data[1]} out {out_data[0] out_data[1] out_data[2] out_data[3]} {
    set net NULL
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
      if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
        set net [[[$iterm getInst] findITerm p2c] getNet]
      }
    }
    set length 0
    set last {}
    while {$net ne "NULL" && $length <= $flops} {
      set next [lindex [readers $net SCD 0] 0]
      if {$next eq ""} {
        break
      }
      incr length
      set last [$next getInst]
      set net [[$last findITerm Q] getNet]
    }
    lappend lengths $length
    set pads [lmap iterm [readers $net c2p 4] {$iterm getInst}]
    set reached [lmap pad $pads {
      lindex [lmap bterm [[[$pad findITerm pad] getNet] getBTerms] {$bterm getName}] 0
    }]
    if {$last eq "" || $out ni $reached} {
      lappend broken "$port does not reach $out"
    } elseif {[regexp {(^|[./])meta(\[|\$|$)} [$last getName]]} {
      lappend broken "$port ends on the synchronizer stage [$last getName]"
    }
  }
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  set total [tcl::mathop::+ {*}$lengths]
  verdict scan [expr {[llength $lengths] == 4 && $total == $flops && $flops > 0 && $spread <= 2 && ![llength $broken]}] \
    "chains of $lengths flops, $total of $flops scan flops[expr {[llength $broken] ? ", [join $broken {; }]" : ""}]"

  # spare islands: the same cells in each, fixed, on the staggered grid, and
  # every site outside the routing strip within reach of one; every spare
  # unused or in use, none half connected
  set islands [dict create]
  dict for {name cell} $spares {
    dict lappend islands [dict get $cell island] [$block findInst $name]
  }
  set mixes {}
  set unfixed {}
  set boxes {}
  dict for {island insts} $islands {
    lappend mixes [lsort [lmap inst $insts {[$inst getMaster] getName}]]
    set x0 Inf
    set y0 Inf
    set x1 -Inf
    set y1 -Inf
    foreach inst $insts {
      if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend unfixed [$inst getName]
      }
      set box [$inst getBBox]
      set x0 [expr {min($x0, [microns [$box xMin]])}]
      set y0 [expr {min($y0, [microns [$box yMin]])}]
      set x1 [expr {max($x1, [microns [$box xMax]])}]
      set y1 [expr {max($y1, [microns [$box yMax]])}]
    }
    lappend boxes [list $island $x0 $y0 $x1 $y1]
  }
  set loose {}
  foreach name [spares_in $spares half] {
    lappend loose "$name ([join [dict get $spares $name problems] {, }])"
  }
  set count [dict size $islands]
  set kinds [lsort -unique $mixes]
  set needed {sg13g2_sdfrbpq_1 sg13g2_slgcp_1 sg13g2_buf_8 sg13g2_dlygate4sd3_1 sg13g2_buf_2 sg13g2_inv_1 sg13g2_nand2_1
    sg13g2_nor2_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_xor2_1 sg13g2_mux2_1 sg13g2_tielo sg13g2_tiehi sg13g2_antennanp}
  set missing [lmap master $needed {expr {$master in [lindex $kinds 0] ? [continue] : $master}}]
  verdict spares [expr {$count > 0 && [llength $kinds] == 1 && ![llength $missing]}] \
    "$count islands of [llength [lindex $kinds 0]] cells, [llength $kinds] mix[expr {[llength $missing] ? ", without $missing" : ""}]"
  verdict spare-ties [expr {$count > 0 && ![llength $loose]}] \
    "[llength $loose] spare cells half connected[expr {[llength $loose] ? ": [join [lrange $loose 0 2] {; }]" : ""}]"
  set used [spares_in $spares used]
  puts [format "%-12s      %d spare cells in use, %d unused" spare-use [llength $used] [llength [spares_in $spares unused]]]
  foreach name $used {
    set loads [dict get $spares $name loads]
    puts [format "%-18s%s %s drives %s" "" $name [dict get $spares $name master] \
      [expr {[llength $loads] > 3 ? "[join [lrange $loads 0 2] {, }] and [expr {[llength $loads] - 3}] more" : [join $loads {, }]}]]
  }
  verdict spare-fixed [expr {$count > 0 && ![llength $unfixed]}] \
    "[llength $unfixed] spare cells not fixed[expr {[llength $unfixed] ? ": [join [lrange $unfixed 0 2] {; }]" : ""}]"

  # grid: rows of islands every pitch_y, islands every 2 pitch_x in a row,
  # every other row shifted by pitch_x; islands stand off their points
  # beside macros, the trunk and the corridor taps, and those added for
  # sites out of reach stand anywhere, so at least half must sit on a point
  set pitch_x [setting $config SPARE_PITCH_X]
  set pitch_y [setting $config SPARE_PITCH_Y]
  set offset_x [setting $config SPARE_OFFSET_X]
  set offset_y [setting $config SPARE_OFFSET_Y]
  set reach [setting $config SPARE_REACH]
  set cx0 [microns [$core xMin]]
  set cy0 [microns [$core yMin]]
  set off_grid 0.0
  set on_point 0
  set crowding {}
  foreach box $boxes {
    lassign $box island x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2.0}]
    set y [expr {($y0 + $y1) / 2.0}]
    set best Inf
    set row [expr {int(floor(($y - $cy0 - $offset_y) / $pitch_y))}]
    foreach j [list [expr {$row - 1}] $row [expr {$row + 1}] [expr {$row + 2}]] {
      set gy [expr {min($cy0 + $offset_y + $j * $pitch_y, [microns [$core yMax]])}]
      set shift [expr {$offset_x + ($j % 2 != 0) * $pitch_x}]
      set column [expr {int(floor(($x - $cx0 - $shift) / (2.0 * $pitch_x)))}]
      foreach i [list [expr {$column - 1}] $column [expr {$column + 1}] [expr {$column + 2}]] {
        set gx [expr {min(max($cx0 + $shift + $i * 2.0 * $pitch_x, $cx0), [microns [$core xMax]])}]
        set best [expr {min($best, abs($gx - $x) + abs($gy - $y))}]
      }
    }
    if {$best <= 30.0} {
      incr on_point
    }
    set off_grid [expr {max($off_grid, $best)}]
    foreach other $boxes {
      lassign $other name ox0 oy0 ox1 oy1
      if {$name > $island && abs(($ox0 + $ox1) / 2.0 - $x) + abs(($oy0 + $oy1) / 2.0 - $y) < 100.0} {
        lappend crowding "$island and $name"
      }
    }
  }
  verdict spare-grid [expr {$count > 0 && 2 * $on_point >= $count && ![llength $crowding]}] \
    [format "%d of %d islands within 30 um of a grid point (%s by %s um, half needed), furthest %.0f um off, closer than 100 um: %s" \
       $on_point $count $pitch_x $pitch_y $off_grid [expr {[llength $crowding] ? [join $crowding {, }] : "none"}]]

  # reach: along each row, the stretches within reach of each island are
  # cut out, and whatever is left is a site too far from every island
  set strip {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set cut [$blockage getBBox]
      lappend strip [list [microns [$cut xMin]] [microns [$cut yMin]] [microns [$cut xMax]] [microns [$cut yMax]]]
    }
  }
  set far 0
  set first_far {}
  foreach row [$block getRows] {
    set r [$row getBBox]
    set middle [microns [expr {([$r yMin] + [$r yMax]) / 2}]]
    set open [list [list [microns [$r xMin]] [microns [$r xMax]]]]
    foreach cut $strip {
      lassign $cut x0 y0 x1 y1
      if {$middle > $y0 && $middle < $y1} {
        set open [cut_out $open $x0 $x1]
      }
    }
    foreach box $boxes {
      lassign $box - x0 y0 x1 y1
      set left [expr {$reach - max($y0 - $middle, 0.0, $middle - $y1)}]
      if {$left >= 0} {
        set open [cut_out $open [expr {$x0 - $left}] [expr {$x1 + $left}]]
      }
    }
    foreach piece $open {
      lassign $piece a b
      set sites [expr {int(round(($b - $a) / [microns [[$row getSite] getWidth]]))}]
      if {$sites > 0} {
        incr far $sites
        if {$first_far eq ""} {
          set first_far [format "(%.1f, %.1f)" $a $middle]
        }
      }
    }
  }
  # islands in a metal-only change's reach of 750 um, at every 20th site
  set within {}
  foreach row [$block getRows] {
    set r [$row getBBox]
    set middle [microns [expr {([$r yMin] + [$r yMax]) / 2}]]
    set step [expr {20 * [microns [[$row getSite] getWidth]]}]
    for {set x [microns [$r xMin]]} {$x < [microns [$r xMax]]} {set x [expr {$x + $step}]} {
      set near 0
      foreach box $boxes {
        lassign $box - x0 y0 x1 y1
        if {max($x0 - $x, 0.0, $x - $x1) + max($y0 - $middle, 0.0, $middle - $y1) <= 750.0} {
          incr near
        }
      }
      lappend within $near
    }
  }
  set within [lsort -integer $within]
  set nine [llength [lmap near $within {expr {$near >= 9 ? 1 : [continue]}}]]
  puts [format "%-12s      islands within 750 um of a site: median %d, least %d, nine or more at %.0f%% of sites" spare-draw \
    [lindex $within [expr {[llength $within] / 2}]] [lindex $within 0] [expr {100.0 * $nine / max(1, [llength $within])}]]
  verdict spare-reach [expr {$count > 0 && !$far}] \
    "[expr {$far ? "$far sites over $reach um from every island, first at $first_far" : "every site outside the routing strip within $reach um of an island"}]"

  # supplies: the grid in one piece on each net, and every supply pin joined
  set broken_nets {}
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -dont_require_terminals -floorplanning}]} {
      lappend broken_nets $net
    }
  }
  set open_pins 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open_pins
      }
    }
  }
  verdict supplies [expr {![llength $broken_nets] && !$open_pins}] \
    "grid apart on: [expr {[llength $broken_nets] ? $broken_nets : "none"}], supply pins without a net: $open_pins"

  # signal layers
  set low [setting $config MIN_ROUTING_LAYER]
  set high [setting $config MAX_ROUTING_LAYER]
  verdict layers [expr {$low in {Metal1 Metal2} && $high eq "Metal5"}] "signals on $low to $high (Metal1 to Metal5)"
}

if {[catch check message]} {
  puts "check_floorplan: $message"
  exit 1
}
if {$failures} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks pass"
