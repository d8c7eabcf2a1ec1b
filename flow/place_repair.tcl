# Slew, load and fanout repair, then setup, on the global placement.
# Timing-driven placement sizes for slack only and leaves weak drivers on
# long wires.
estimate_parasitics -placement

proc sta_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc sta_pin {iterm} {
  get_pins [sta_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc is_repair_buffer {inst} {
  expr {[regexp {^(load_slew|max_cap|fanout|max_length|wire|split)\d} [lindex [split [$inst getName] /] end]]
    && [string match sg13g2_buf_* [[$inst getMaster] getName]]}
}

# repair buffers behind a net, down to the loads of the original net
proc tree_buffers {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_repair_buffer $inst]} {
        lappend found $inst
        lappend queue [[$inst findITerm X] getNet]
      }
    }
  }
  return $found
}

# remove_buffers with an empty or unmatched list strips every buffer, so
# the list is counted first
proc drop_buffers {buffers} {
  if {![llength $buffers]} {
    return
  }
  set cells [get_cells [lmap inst $buffers {sta_name [$inst getName]}]]
  if {[llength $cells] != [llength $buffers]} {
    utl::error FLW 862 "[llength $cells] of [llength $buffers] repair buffers found by name"
  }
  remove_buffers $cells
}

# groups of 8 loads, split along the longer side of their box
proc bisect {items groups} {
  if {$groups == 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $items]
  set half [expr {$groups / 2}]
  set cut [expr {$half * $::fanout_limit}]
  concat [bisect [lrange $sorted 0 [expr {$cut - 1}]] $half] \
    [bisect [lrange $sorted $cut end] [expr {$groups - $half}]]
}

# A tree of the smallest buffer with every net at the fanout limit, which
# is the least count. In each round the loads nearest the driver stay on
# it, and the others go to buffers 8 at a time.
proc pack_fanout {driver} {
  lassign [$driver getAvgXY] - x0 y0
  set items {}
  foreach iterm [[$driver getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] - x y
      lappend items [list [sta_pin $iterm] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] \
        [ord::dbu_to_microns [expr {abs($x - $x0) + abs($y - $y0)}]]]
    }
  }
  set limit $::fanout_limit
  while {[llength $items] > $limit} {
    set count [llength $items]
    set groups [expr {min($count / $limit, ($count - 2) / ($limit - 1))}]
    set keep [expr {$count - $groups * $limit}]
    set sorted [lsort -real -index 3 $items]
    set items [lrange $sorted 0 [expr {$keep - 1}]]
    foreach group [bisect [lrange $sorted $keep end] $groups] {
      set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / [llength $group]}]
      set buffer [insert_buffer -buffer_cell sg13g2_buf_1 -load_pins [lmap item $group {lindex $item 0}] \
        -location [list $x $y] -buffer_name split -net_name split_net]
      set distance [expr {abs($x - [ord::dbu_to_microns $x0]) + abs($y - [ord::dbu_to_microns $y0])}]
      lappend items [list [get_pins [sta_name [get_full_name $buffer]]/A] $x $y $distance]
    }
  }
}

# The repair buffers nets into set and reset pins and into the SRAMs
# against noise from switching neighbours, so their trees stay its own.
proc into_resets_or_blocks {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ([[[$iterm getInst] getMaster] isBlock]
        || [string match *SET_B [[$iterm getMTerm] getName]])} {
      return 1
    }
  }
  return 0
}

# History capture registers beside their bank. Each bank's capture
# registers and their clock gate go to the median place of the bank's
# registers, where those that lie more than 150 um from it are moved too.
# Left where their loads pull them, a few registers and the gate sat up to
# 690 um from the SRAM, and that one branch set the levelling target of the
# whole core clock.
proc plain_name {inst} {
  string map {\\ ""} [$inst getName]
}

proc median {values} {
  lindex [lsort -real $values] [expr {[llength $values] / 2}]
}

set banks {}
set gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^u_core/u_history/bank\[(\d)\]\.captured\[} [plain_name $inst] -> bank]
      && [[$inst getMaster] isSequential]} {
    dict lappend banks $bank $inst
  } elseif {[regexp {^u_core/u_history/bank\[(\d)\]\.u_capture_gate\.} [plain_name $inst] -> bank]
            && [[$inst getMaster] findMTerm GCLK] ne "NULL"} {
    dict set gates $bank $inst
  }
}
if {[dict size $banks] != 4 || [dict size $gates] != 4} {
  utl::error FLW 863 "[dict size $banks] history banks with capture registers and [dict size $gates] capture gates, expected 4"
}
dict for {bank registers} $banks {
  set places [lmap inst $registers {$inst getLocation}]
  set x [median [lmap place $places {lindex $place 0}]]
  set y [median [lmap place $places {lindex $place 1}]]
  set moved 0
  foreach inst $registers place $places {
    lassign $place px py
    if {[ord::dbu_to_microns [expr {abs($px - $x) + abs($py - $y)}]] > 150} {
      $inst setLocation $x $y
      incr moved
    }
  }
  set gate [dict get $gates $bank]
  lassign [$gate getLocation] gx gy
  $gate setLocation $x $y
  utl::info FLW 864 "history bank $bank: [llength $registers] capture registers about ([format %.0f [ord::dbu_to_microns $x]], [format %.0f [ord::dbu_to_microns $y]]) um, $moved moved there, gate moved [format %.0f [ord::dbu_to_microns [expr {abs($gx - $x) + abs($gy - $y)}]]] um"
}
estimate_parasitics -placement

# nets over the fanout limit, other than clocks, before any repair
set ::fanout_limit 8
set fanout_drivers {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [llength [$net getBTerms]]} {
    continue
  }
  set loads 0
  set clock 0
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set clock 1
      }
    } elseif {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$loads > $::fanout_limit && !$clock && $driver ne "NULL" && ![into_resets_or_blocks $net]} {
    lappend fanout_drivers [list [[$driver getInst] getName] [[$driver getMTerm] getName]]
  }
}

# A gate of unit drive gets no buffer tree below it. It is sized up where
# its family has a stronger cell, and copied otherwise, each copy taking at
# most 8 of the loads that lie nearest together. Copies share the inputs,
# so any tree goes above them, on the nets that have the stronger drivers.
proc stronger {master} {
  if {![regexp {^(.*)_1$} [$master getName] -> stem]} {
    return NULL
  }
  foreach size {2 4} {
    set found [[ord::get_db] findMaster ${stem}_$size]
    if {$found ne "NULL"} {
      return $found
    }
  }
  return NULL
}

set sized 0
set copied 0
set copies 0
foreach item $fanout_drivers {
  set inst [[ord::get_db_block] findInst [lindex $item 0]]
  set master [$inst getMaster]
  if {![regexp {_1$} [$master getName]]} {
    continue
  }
  set bigger [stronger $master]
  if {$bigger ne "NULL"} {
    $inst swapMaster $bigger
    incr sized
    continue
  }
  if {[$master isSequential]} {
    continue
  }
  set output [$inst findITerm [lindex $item 1]]
  set net [$output getNet]
  set items {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] - x y
      lappend items [list $iterm [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
  }
  set groups [expr {([llength $items] + $::fanout_limit - 1) / $::fanout_limit}]
  set index 0
  foreach group [lrange [bisect $items $groups] 1 end] {
    incr index
    set name "[$inst getName]_copy$index"
    set copy [odb::dbInst_create [ord::get_db_block] $master $name]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    set copy_net [odb::dbNet_create [ord::get_db_block] "${name}_net"]
    [$copy findITerm [lindex $item 1]] connect $copy_net
    foreach load $group {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $copy_net
    }
    set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
    $copy setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $copy setPlacementStatus PLACED
    incr copies
  }
  incr copied
}
utl::info FLW 865 "unit-drive fanout drivers: $sized sized up, $copied copied into $copies more cells"
global_connect
estimate_parasitics -placement

repair_design

# The repair splits the nets that it buffers far inside the Liberty limits,
# by an aim of its own that its margins do not move. Where the loads are
# spread a buffer then takes 5 or 6 of them, and the trees hold some 40%
# more buffers than the fanout limit needs. Each tree is built again
# packed. Setup repair cannot buffer a packed tree later, so one that
# leaves its driver under 1 ns of slack, an eighth of the core period,
# goes back to the repair's own tree.
set packed {}
foreach item $fanout_drivers {
  set inst [[ord::get_db_block] findInst [lindex $item 0]]
  if {$inst eq "NULL"} {
    continue
  }
  set driver [$inst findITerm [lindex $item 1]]
  drop_buffers [tree_buffers [$driver getNet]]
  pack_fanout $driver
  lappend packed $driver
}
estimate_parasitics -placement
set kept 0
foreach driver $packed {
  set slack [get_property [sta_pin $driver] slack_max]
  if {$slack ne "INF" && $slack < 1.0} {
    drop_buffers [tree_buffers [$driver getNet]]
  } else {
    incr kept
  }
}

# Every later repair, setup repair as well, splits packed nets again, so
# the short nets of packed trees are kept as they are to the end of the
# flow. Their buffers can still be sized, but no buffer can go on them,
# hold buffers included. Long nets stay open to the repair for the slew and
# load limits.
set held 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^split\d} [lindex [split [$inst getName] /] end]]} {
    set net [[$inst findITerm X] getNet]
    set box [$net getTermBBox]
    if {[ord::dbu_to_microns [expr {[$box dx] + [$box dy]}]] < 400} {
      set_dont_touch [get_nets [sta_name [$net getName]]]
      incr held
    }
  }
}
utl::info FLW 861 "packed fanout trees on $kept of [llength $packed] nets, $held short nets held"

estimate_parasitics -placement
repair_design
repair_timing -setup -skip_last_gasp
