# The routed database of an ECO step, timed at one corner alone on the
# router's extraction: ECO_CORNER is fast for the hold steps and slow for
# the group clock step. With both corners loaded, a generated clock's
# latency mixes them, and the extraction reached the repair with the wrong
# delays (run 43).
source $::env(SCRIPTS_DIR)/load.tcl
if {$::env(ECO_CORNER) eq "fast"} {
  set eco_libs $::env(FAST_LIB_FILES)
} elseif {$::env(ECO_CORNER) eq "slow"} {
  set eco_libs $::env(SLOW_LIB_FILES)
} else {
  error "ECO_CORNER is '$::env(ECO_CORNER)', not fast or slow"
}
foreach lib $eco_libs {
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

# fillers out and the router ready for changed nets
proc start_eco {} {
  remove_fillers
  global_route -start_incremental
}

# the cells that an ECO step added, moved or changed, legalized, and their
# nets routed again
proc finish_eco {before} {
  set block [ord::get_db_block]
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
}
