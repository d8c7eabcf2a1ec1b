source [file join [file dirname [info script]] layout.tcl]
source [file join [file dirname [info script]] spare_cells.tcl]

set target 53.0
set tolerance 1.0
set function_limit 860000.0
set spare_limit 2.0

proc check {} {
  global target tolerance function_limit spare_limit
  set block [read_layout]
  set spares [spare_cells $block]

  set cell_area 0.0
  set macro_area 0.0
  set spare_area 0.0
  set spare_count 0
  set used_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + [area $master]}]
    } elseif {[$master isCore] && ![physical_only $master]} {
      set cell_area [expr {$cell_area + [area $master]}]
      if {![dict exists $spares [$inst getName]]} {
        continue
      }
      if {[dict get $spares [$inst getName] state] eq "used"} {
        set used_area [expr {$used_area + [area $master]}]
      } else {
        set spare_area [expr {$spare_area + [area $master]}]
        incr spare_count
      }
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  if {$core_area <= 0} {
    error "no core area in $::env(LAYOUT_DEF)"
  }

  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  set verdict [expr {abs($utilization - $target) <= $tolerance ? "PASS" : "FAIL"}]
  puts [format "%s utilization: %.1f%% (target %.0f%%, %.0f to %.0f accepted), cells %.0f um2, macros %.0f um2, core %.0f um2" \
    $verdict $utilization $target [expr {$target - $tolerance}] [expr {$target + $tolerance}] $cell_area $macro_area $core_area]

  # spare cells take sites, so they count in utilization, but not in the
  # function's cell area until they are used
  set function_area [expr {$cell_area - $spare_area}]
  set spare_share [expr {100.0 * $spare_area / $function_area}]
  set area_verdict [expr {$function_area <= $function_limit && $spare_share <= $spare_limit ? "PASS" : "FAIL"}]
  puts [format "%s cell area: function %.0f um2 (limit %.0f), spares %.0f um2 in %d cells, %.2f%% of the function's (limit %.0f%%)" \
    $area_verdict $function_area $function_limit $spare_area $spare_count $spare_share $spare_limit]
  puts [format "%s, %.0f um2 in the function's area" [spare_summary $spares] $used_area]
  return [expr {$verdict eq "PASS" && $area_verdict eq "PASS"}]
}

if {[catch check pass]} {
  puts "FAIL utilization: $pass"
  exit 1
}
exit [expr {!$pass}]
