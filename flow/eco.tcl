source $::env(SCRIPTS_DIR)/load.tcl
# Every round times the fast corner alone, on the router's extraction of the
# routed database. With both corners loaded, a generated clock's latency
# mixes them, and the extraction reached the repair with the wrong delays
# (run 43).
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ECO_INPUT)
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# cut layer resistances and the extraction for timing
source [file join [file dirname [info script]] routed_rc.tcl]

# The port nets' extracted bond pads read the input pads' edges and tdo
# far slower than sign-off does (run record Port timing in the router's
# sessions). ECO_PAD_NETS=cleared reads them as sign-off does. Releases 2.0
# and 2.1 were repaired on the extracted reading and keep it.
source [file join [file dirname [info script]] port_timing.tcl]

# the slack that the repair starts from, and that it leaves
proc eco_slack {} {
  define_process_corner -ext_model_index 0 X
  extract_for_timing $::env(RCX_RULES)
  if {$::env(ECO_PAD_NETS) eq "cleared"} {
    clear_pad_nets $::env(OBJECTS_DIR)/$::env(RUN_LOG_NAME_STEM)_ports.spef
  } elseif {$::env(ECO_PAD_NETS) ne "extracted"} {
    error "ECO_PAD_NETS is '$::env(ECO_PAD_NETS)', not cleared or extracted"
  }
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

eco_slack

# Sign-off takes 0.88 of this extraction's capacitance at the fast corner,
# so the tester inputs' hold reads up to 0.05 ns better here, and those
# paths get more margin than the rest.
if {[info exists ::env(ECO_INPUT_MARGIN)]} {
  set tester_inputs [all_inputs -no_clocks]
  set_input_delay -clock [get_clocks scan_clk] -min [expr {-$::env(ECO_INPUT_MARGIN)}] $tester_inputs
}

# Each pass puts one delay cell ahead of each end under the margin, the
# least that makes up what is missing. The repair command, timing the cells
# it added on estimated wires against the rest extracted, put 600 cells on
# 12 such ends (run 44) and 1,692 on 148 (run 53).
proc mend_hold {margin} {
  set delays {sg13g2_dlygate4sd1_1 0.09 sg13g2_dlygate4sd2_1 0.15 sg13g2_dlygate4sd3_1 0.30}
  set block [ord::get_db_block]
  set count 0
  set serial 900000
  foreach path [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 -slack_max $margin] {
    set pin [get_property $path endpoint]
    set missing [expr {$margin - [get_property $path slack]}]
    set chosen ""
    foreach {cell delay} $delays {
      set chosen $cell
      if {$delay >= $missing} {
        break
      }
    }
    while {[$block findInst hold$serial] ne "NULL"} {
      incr serial
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
      continue
    }
    set box [$iterm getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    insert_buffer -buffer_cell $chosen -load_pins $pin -location [list $x $y] -buffer_name hold$serial -net_name hold_net$serial
    utl::info FLW 858 "[get_full_name $pin]: [format %.3f [get_property $path slack]] ns, $chosen ahead of it"
    incr count
  }
  utl::info FLW 859 "$count delay cells for ends under [format %.2f $margin] ns"
  return $count
}

# A hold round passes until every end meets the margin, as a tester input
# needs about 1 ns, several cells; a mending round after the new routes
# passes once.
set passes [expr {$::env(ECO_STEP) eq "mend" ? 1 : 8}]
for {set pass 0} {$pass < $passes && [mend_hold $::env(ECO_HOLD_MARGIN)]} {incr pass} {}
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

set route_args [list -output_drc $::env(REPORTS_DIR)/[file rootname [file tail $::env(ECO_OUTPUT)]]_drc.rpt -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

eco_slack
write_db $::env(ECO_OUTPUT)
write_sdc [file rootname $::env(ECO_OUTPUT)].sdc
