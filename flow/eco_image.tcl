read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_io.lef
read_lef $::env(PLATFORM_DIR)/lef/bondpad_70x70.lef
foreach macro $::env(SRAM_MACROS) {
  read_lef $::env(SRAM_DIR)/lef/$macro.lef
}
read_def $::env(LAYOUT_DEF)

# the spares in use, the cells on their nets, and the area round them
set block [ord::get_db_block]
set boxes {}
set count 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && ![string match spare_* [$net getName]]} {
      incr count
      select -type Inst -name [$inst getName] -highlight 0
      foreach input [$inst getITerms] {
        set input_net [$input getNet]
        if {$input_net eq "NULL" || [string match spare_* [$input_net getName]]} {
          continue
        }
        select -type Net -name [$input_net getName] -highlight 1
      }
      select -type Net -name [$net getName] -highlight 2
      foreach other [$net getITerms] {
        set box [[$other getInst] getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
if {!$count} {
  utl::error FLW 970 "no spare in use in $::env(LAYOUT_DEF)"
}
set margin [expr {20 * [$block getDbUnitsPerMicron]}]
set area [list [expr {[tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] - $margin}] \
  [expr {[tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] - $margin}] \
  [expr {[tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] + $margin}] \
  [expr {[tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]] + $margin}]]
set area [lmap value $area {ord::dbu_to_microns $value}]
utl::info FLW 971 "$count spares in use, shown within $area um"
save_image -area $area -width 640 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {Misc/Instances/Names false} $::env(IMAGE)
exit
