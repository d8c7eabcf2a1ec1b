source [file join [file dirname [info script]] layout.tcl]

set target 53.0
set tolerance 1.0

proc check {} {
  global target tolerance
  set block [read_layout]

  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + [area $master]}]
    } elseif {[$master isCore] && ![physical_only $master]} {
      set cell_area [expr {$cell_area + [area $master]}]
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
  return [expr {$verdict eq "PASS"}]
}

if {[catch check pass]} {
  puts "FAIL utilization: $pass"
  exit 1
}
exit [expr {!$pass}]
