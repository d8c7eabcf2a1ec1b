source [file join [file dirname [info script]] layout.tcl]
source [file join [file dirname [info script]] spare_cells.tcl]

set limit 8.0
# release 1.1 target for all hold cells together
set area_limit 16000.0

# The repair names each hold buffer it inserts hold<N>, and no other step
# uses that prefix, so the buffers are found by name. A used spare keeps its
# name and is taken by the role that its connections give it.
proc check {} {
  global limit area_limit
  set block [read_layout]
  set spares [spare_cells $block]

  set cell_area 0.0
  set hold_area 0.0
  set hold_count 0
  set tree_area 0.0
  set repair_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {![$master isCore] || [physical_only $master]} {
      continue
    }
    if {[dict exists $spares $name]} {
      if {[dict get $spares $name state] ne "used"} {
        continue
      }
      set role [dict get $spares $name role]
    } elseif {[regexp {(^|/)hold[0-9]+$} $name]} {
      set role hold
    } elseif {[regexp {(^|/)(clkbuf_|clkload|clock_)} $name]} {
      set role clock
    } elseif {[regexp {(^|/)(rebuffer|split|wire|max_cap|max_length|input|output|load_slew|fanout)[0-9]+$} $name]} {
      set role repair
    } else {
      set role logic
    }
    set cell_area [expr {$cell_area + [area $master]}]
    switch $role {
      hold {
        set hold_area [expr {$hold_area + [area $master]}]
        incr hold_count
      }
      clock {
        set tree_area [expr {$tree_area + [area $master]}]
      }
      repair {
        set repair_area [expr {$repair_area + [area $master]}]
      }
    }
  }
  if {$cell_area <= 0} {
    error "no cells in $::env(LAYOUT_DEF)"
  }

  set share [expr {100.0 * $hold_area / $cell_area}]
  set verdict [expr {$share < $limit && $hold_area <= $area_limit ? "PASS" : "FAIL"}]
  puts [format "%s hold buffer area: %.2f%% of the function's cell area (limit %.0f%%), %d buffers, %.0f um2 (limit %.0f) of %.0f um2" \
    $verdict $share $limit $hold_count $hold_area $area_limit $cell_area]
  puts [format "added by the layout: clock tree %.0f um2, timing and slew repair %.0f um2, hold %.0f um2" \
    $tree_area $repair_area $hold_area]
  puts [spare_summary $spares]
  return [expr {$verdict eq "PASS"}]
}

if {[catch check pass]} {
  puts "FAIL hold buffer area: $pass"
  exit 1
}
exit [expr {!$pass}]
