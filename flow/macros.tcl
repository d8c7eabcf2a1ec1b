set block [ord::get_db_block]
set core [$block getCoreArea]
set x0 [ord::dbu_to_microns [$core xMin]]
set y0 [ord::dbu_to_microns [$core yMin]]
set x1 [ord::dbu_to_microns [$core xMax]]
set y1 [ord::dbu_to_microns [$core yMax]]
set centerline [expr {($x0 + $x1) / 2.0}]

proc macros_of {block pattern count} {
  set found {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != $count} {
    utl::error FLW 811 "[llength $found] instances of $pattern, expected $count"
  }
  return [lsort -dictionary $found]
}

proc size_of {block name} {
  set master [[$block findInst $name] getMaster]
  list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

# SRAM pins lie on the bottom edge, so R0 faces them down and MX up.
proc place {name x y orientation} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  set_macro_halo -macro_name $name -halo {20 20}
  [[ord::get_db_block] findInst $name] setPlacementStatus LOCKED
}

set delay_lines [macros_of $block *_256x32_* 4]
set law_table [macros_of $block *_512x16_* 1]
set history [macros_of $block *_512x64_* 4]
lassign [size_of $block [lindex $delay_lines 0]] delay_width delay_height
lassign [size_of $block $law_table] law_width law_height
lassign [size_of $block [lindex $history 0]] history_width history_height

# bands from the south edge of the core
set halo 20
set south_band 674
set beamformer_band 1000
set pin_channel 60
set back_gap 40
set trunk_gap 80
set north_strip 60

# beamformer band: AFE1 row pins up, AFE0 row pins down, the gap of each row
# on the centerline for the clock trunk
set west_x [expr {$centerline - $trunk_gap / 2.0 - $delay_width}]
set east_x [expr {$centerline + $trunk_gap / 2.0}]
set afe1_y [expr {$y0 + $south_band + $halo}]
set afe0_y [expr {$y0 + $south_band + $beamformer_band + $halo - $north_strip - $delay_height}]
place [lindex $delay_lines 2] $west_x $afe1_y MX
place [lindex $delay_lines 3] $east_x $afe1_y MX
place [lindex $delay_lines 0] $west_x $afe0_y R0
place [lindex $delay_lines 1] $east_x $afe0_y R0

# law table in the logic band between the rows, east of the trunk's corridor
set logic_middle [expr {($afe1_y + $delay_height + $afe0_y) / 2.0}]
place $law_table [expr {$east_x + $halo}] [expr {$logic_middle - $law_height / 2.0}] R0

# north band: history SRAMs against the east edge in two facing pairs, back
# to back between the pairs
set x [expr {$x1 - $halo - $history_width}]
set y [expr {$y0 + $south_band + $beamformer_band + $halo}]
place [lindex $history 0] $x $y MX
set y [expr {$y + $history_height + $pin_channel}]
place [lindex $history 1] $x $y R0
set y [expr {$y + $history_height + $back_gap}]
place [lindex $history 2] $x $y MX
set y [expr {$y + $history_height + $pin_channel}]
place [lindex $history 3] $x $y R0

# The strip between the AFE0 row and the first history SRAM carries the
# wires from the trunk gap to the west corridor on four layers alone. Its
# rows between the halos stay empty, so that it is all routing.
set strip_bottom [expr {$afe0_y + $delay_height + $halo}]
set strip_top [expr {$y0 + $south_band + $beamformer_band}]
odb::dbBlockage_create $block [ord::microns_to_dbu [expr {$west_x - $halo}]] [ord::microns_to_dbu $strip_bottom] \
  [ord::microns_to_dbu $x1] [ord::microns_to_dbu $strip_top]

if {$y + $history_height > $y1} {
  utl::error FLW 812 "the history column ends [format %.1f [expr {$y + $history_height - $y1}]] um above the core"
}
