set out $::env(SYNTH_DIR)
set kit $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)

# slow corner, macros last
read_liberty $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro $::env(SRAM_MACROS) {
  read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}

# wires from the technology, not the library's wire load model
read_lef $kit/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef
read_lef $kit/lef/sg13g2_io.lef
foreach macro $::env(SRAM_MACROS) {
  read_lef $sram/lef/$macro.lef
}

# Pads are never taken as buffers. The clock gate with a test enable stays
# free for inferred gating, unlike in the platform's own list.
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_thread_count $::env(THREADS)

# The core's parameters come by a configuration, as the top passes none down.
set sources $::env(SYNTH_FILES)
set configuration {}
if {[llength $::env(SYNTH_CORE_PARAMS)]} {
  set values [join [lmap value $::env(SYNTH_CORE_PARAMS) {
    lassign [split $value =] name number
    format ".%s(%s)" $name $number
  }] ", "]
  set file [open $out/sized.sv w]
  puts $file "config sized;\n  design work.$::env(SYNTH_TOP);\n  default liblist work;"
  puts $file "  instance $::env(SYNTH_TOP).$::env(SYNTH_CORE_INSTANCE) use #($values);\nendconfig"
  close $file
  lappend sources $out/sized.sv
  set configuration [list -config sized]
}
read_rtl -top $::env(SYNTH_TOP) {*}$configuration {*}$sources

# The core keeps the ports of its text, so that the scan ports survive as
# nets for stitching. Units stay apart for their cell counts.
set_keep_hierarchy -in_place $::env(SYNTH_CORE)
if {[llength $::env(SYNTH_UNITS)]} {
  set_keep_hierarchy $::env(SYNTH_UNITS)
}

# registers as written, for the sign-off's register pairing
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# instantiated gates stay, also those that are always open
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
# test clock muxes and reset bypasses, for case analysis on test_mode
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_mux2_2"]
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 4 -max_bits 8
set_layout_estimate -no_port_buffers

read_sdc $::env(SYNTH_SDC)

synthesize

write_netlist $out/$::env(SYNTH_TOP).v
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
