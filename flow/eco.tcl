source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

proc extracted_slack {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}

proc locations {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set found [$inst getName] [list [$inst getLocation] [$inst getMaster]]
  }
  return $found
}

# hold repair on extracted wires, the routes of changed nets redone
remove_fillers
set before [locations]
global_route -start_incremental

# The incremental session drops the extracted parasitics, and the repair
# estimates the wires from the placement, hence its margin.
extracted_slack

# This session's extraction read the tester inputs' hold at the fast corner
# up to 0.18 ns better than sign-off did, so those paths get more margin
# than the rest.
if {[info exists ::env(ECO_INPUT_MARGIN)]} {
  set tester_inputs [all_inputs -no_clocks]
  set_input_delay -clock [get_clocks scan_clk] -min [expr {-$::env(ECO_INPUT_MARGIN)}] $tester_inputs
}

repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0
detailed_placement
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [$inst getLocation] [$inst getMaster]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 851 "[dict size $touched] nets to route again"
global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

extracted_slack
write_db $::env(ECO_OUTPUT)
write_sdc [file rootname $::env(ECO_OUTPUT)].sdc
