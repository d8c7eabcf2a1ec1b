read_db $::env(FINAL_ODB)
set block [ord::get_db_block]
set out $::env(HANDOFF)/[$block getName]

# abstract for package and board
write_abstract_lef $out.lef

# Pad ring cells without logic stay out of both netlists. Antenna diodes
# stay in, because LVS and the parasitics see them.
set physical {bondpad_70x70 sg13g2_Corner sg13g2_Filler* sg13g2_fill_*}
write_verilog -remove_cells $physical $out.v
write_verilog -include_pwr_gnd -remove_cells $physical $out.pg.v
set logical 0
foreach inst [$block getInsts] {
  set kept 1
  foreach pattern $physical {
    if {[string match $pattern [[$inst getMaster] getName]]} { set kept 0 }
  }
  incr logical $kept
}
puts "RESULT instances $logical"

# pad table in board order
set die [$block getDieArea]
set supply_of {sg13g2_IOPadVdd VDD sg13g2_IOPadVss VSS sg13g2_IOPadIOVdd IOVDD sg13g2_IOPadIOVss IOVSS}
set pads {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_IOPad* $master]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set gaps [list \
    west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
    south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
  set side ""
  set nearest ""
  foreach {name gap} $gaps {
    if {$nearest eq "" || $gap < $nearest} { set side $name; set nearest $gap }
  }
  if {[dict exists $supply_of $master]} {
    set signal [dict get $supply_of $master]
  } else {
    set signal ""
    set iterm [$inst findITerm pad]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      foreach bterm [[$iterm getNet] getBTerms] { set signal [$bterm getName] }
    }
    if {$signal eq ""} { puts "FAIL pad table: [$inst getName] reaches no port"; exit 1 }
  }
  set along [expr {$side in {west east} ? $y : $x}]
  lappend pads [list $side $along $master [$inst getName] $signal]
}

set csv [open $::env(HANDOFF)/pads.csv w]
puts $csv "side,order,pad_cell,instance,signal"
set count 0
foreach side {west north east south} {
  set order 0
  foreach pad [lsort -integer -index 1 [lsearch -all -inline -index 0 $pads $side]] {
    lassign $pad side along master name signal
    puts $csv [join [list $side [incr order] $master $name $signal] ,]
    incr count
  }
}
close $csv
puts "pad table: $count pads"
