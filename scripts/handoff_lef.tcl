read_db $::env(FINAL_ODB)
read_lef -library $::env(LEF)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $::env(TOP)]
if {$master eq "NULL"} { puts "FAIL abstract: no macro $::env(TOP)"; exit 1 }

set die [$block getDieArea]
set failures 0
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  puts "FAIL abstract: [$master getWidth] by [$master getHeight] against a die of [$die dx] by [$die dy]"
  incr failures
}

# every port's bond pads, shape for shape
set shapes 0
foreach bterm [$block getBTerms] {
  set mterm [$master findMTerm [$bterm getName]]
  if {$mterm eq "NULL"} { puts "FAIL abstract: no pin [$bterm getName]"; incr failures; continue }
  set drawn {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend drawn [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set abstract {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend abstract [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[lsort $drawn] ne [lsort $abstract]} { puts "FAIL abstract: pin [$bterm getName] differs from the layout"; incr failures }
  incr shapes [llength $abstract]
}

set layers {}
foreach obstruction [$master getObstructions] { dict incr layers [[$obstruction getTechLayer] getName] }
puts "RESULT width [expr {[$master getWidth] / 1000.0}] height [expr {[$master getHeight] / 1000.0}] pins [llength [$master getMTerms]] shapes $shapes obstruction_layers [llength [dict keys $layers]] failures $failures"
if {$failures} { exit 1 }
