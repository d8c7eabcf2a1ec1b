read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_io.lef
read_lef $::env(PLATFORM_DIR)/lef/bondpad_70x70.lef
foreach macro $::env(SRAM_MACROS) {
  read_lef $::env(SRAM_DIR)/lef/$macro.lef
}
read_def $::env(PLACED_DEF)

# cells and macros without the power grid, small enough to keep beside the
# runs, with the clock wires alone when CLOCK_ONLY is set
set clock_only [expr {[info exists ::env(CLOCK_ONLY)] && $::env(CLOCK_ONLY)}]
save_image -width 640 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option [list Nets/Signal [expr {!$clock_only}]] \
  -display_option {Misc/Instances/Names false} $::env(IMAGE)
