# hold repair on extracted wires, the routes of changed nets redone
source [file join [file dirname [info script]] eco_common.tcl]
start_eco
set before [locations]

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
finish_eco $before
eco_slack
write_db $::env(ECO_OUTPUT)
write_sdc [file rootname $::env(ECO_OUTPUT)].sdc
