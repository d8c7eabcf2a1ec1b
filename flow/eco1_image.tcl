read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_io.lef
read_lef $::env(PLATFORM_DIR)/lef/bondpad_70x70.lef
foreach macro $::env(SRAM_MACROS) {
  read_lef $::env(SRAM_DIR)/lef/$macro.lef
}
read_def $::env(LAYOUT_DEF)

# the cells that the ECO added, and the area around them
set block [ord::get_db_block]
set boxes {}
foreach inst [$block getInsts] {
  if {[regexp {eco1|recovery_count} [$inst getName]]} {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {![llength $boxes]} {
  utl::error FLW 920 "no cell of the ECO in $::env(LAYOUT_DEF)"
}
set x1 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
set y1 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
set x2 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
set y2 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
set margin [expr {20 * [$block getDbUnitsPerMicron]}]
set area [lmap value [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]] {
  ord::dbu_to_microns $value
}]
utl::info FLW 921 "[llength $boxes] cells of the ECO within $area um"

select -type Inst -name *eco1* -highlight 0
select -type Inst -name *recovery_count* -highlight 1
save_image -area $area -width 640 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {Nets/Signal false} \
  -display_option {Misc/Instances/Names false} $::env(IMAGE)
exit
