read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_io.lef
read_lef $::env(PLATFORM_DIR)/lef/bondpad_70x70.lef
foreach macro $::env(SRAM_MACROS) {
  read_lef $::env(SRAM_DIR)/lef/$macro.lef
}
read_def $::env(LAYOUT_DEF)

# every island on the whole core, then one island and its neighbourhood
set block [ord::get_db_block]
set island {}
foreach inst [$block getInsts] {
  if {[string match $::env(SPARE_ISLAND)_* [$inst getName]]} {
    set box [$inst getBBox]
    lappend island [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {![llength $island]} {
  utl::error FLW 960 "no cell of $::env(SPARE_ISLAND) in $::env(LAYOUT_DEF)"
}
select -type Inst -name spare_* -highlight 0
set die [$block getDieArea]
save_image -area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}] -width 640 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {Nets/Signal false} \
  -display_option {Misc/Instances/Names false} $::env(IMAGE)

set margin [expr {25 * [$block getDbUnitsPerMicron]}]
set x1 [expr {[tcl::mathfunc::min {*}[lmap box $island {lindex $box 0}]] - $margin}]
set y1 [expr {[tcl::mathfunc::min {*}[lmap box $island {lindex $box 1}]] - $margin}]
set x2 [expr {[tcl::mathfunc::max {*}[lmap box $island {lindex $box 2}]] + $margin}]
set y2 [expr {[tcl::mathfunc::max {*}[lmap box $island {lindex $box 3}]] + $margin}]
save_image -area [lmap value [list $x1 $y1 $x2 $y2] {ord::dbu_to_microns $value}] -width 640 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(ISLAND_IMAGE)
exit
