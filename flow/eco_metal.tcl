source $::env(SCRIPTS_DIR)/load.tcl
foreach lib $::env([string toupper $::env(ECO_CORNER)]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ECO_INPUT)
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
source $::env(EXTRACT_TCL)

# The change, mapped by hand onto the frozen layout's netlist, is read from
# the file that ECO_CHANGE names. It sets three lists. Each entry of
# rewired is a pin that changes net, with a pin on the net it had and a pin
# on the net it takes. Each entry of gates is a spare's master, the nets of
# its inputs, the pin it drives and the pin that drove that before. Each
# entry of swapped is a flop whose polarity changes, with the cells that may
# still read it. The script stops unless each pin is found where the entry
# expects it. The time step runs without a change.
set rewired {}
set gates {}
set swapped {}
if {[info exists ::env(ECO_CHANGE)] && $::env(ECO_CHANGE) ne ""} {
  source $::env(ECO_CHANGE)
} elseif {$::env(ECO_STEP) ne "time"} {
  utl::error FLW 938 "ECO_CHANGE names no change"
}

proc find_iterm {inst_name pin} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 920 "no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 921 "$inst_name has no pin $pin"
  }
  return $iterm
}

proc net_of {pin_ref} {
  set net [[find_iterm {*}$pin_ref] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 922 "[join $pin_ref /] is on no net"
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc center_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc load_count {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  expr {$loads + [llength [$net getBTerms]]}
}

# the item whose cell lies nearest the place, of pairs of item and cell
proc nearest {pairs place} {
  set best {}
  foreach {item inst} $pairs {
    lassign [center_of $inst] x y
    set distance [expr {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}]
    if {![llength $best] || $distance < [lindex $best 1]} {
      set best [list $item $distance]
    }
  }
  return $best
}

# Of the nets of a buffer tree, the one with room for more loads under the
# fanout limit of eight whose driver is nearest the place given.
proc tree_net {net needed place} {
  set driver [driver_of $net]
  while {$driver ne "NULL" && [regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
    set net [[[$driver getInst] findITerm A] getNet]
    set driver [driver_of $net]
  }
  set root $net
  set pairs {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      set cell [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^sg13g2_buf_} [[$cell getMaster] getName]]} {
        lappend queue [[$cell findITerm X] getNet]
      }
    }
    set driver [driver_of $net]
    if {$driver ne "NULL" && [load_count $net] + $needed <= 8} {
      lappend pairs $net [$driver getInst]
    }
  }
  if {![llength $pairs]} {
    utl::error FLW 923 "no net of [$root getName]'s tree has room for $needed more loads"
  }
  lindex [nearest $pairs $place] 0
}

# A spare is free while each input is on its island's tie nets and its
# output drives nothing.
proc is_free {inst} {
  regexp {^(spare_\d+)_} [$inst getName] -> island
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match ${island}_low_* [$net getName]])} {
      return 0
    }
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      return 0
    }
  }
  return 1
}

proc nearest_spare {master place} {
  set pairs {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] && [[$inst getMaster] getName] eq $master && [is_free $inst]} {
      lappend pairs $inst $inst
    }
  }
  if {![llength $pairs]} {
    utl::error FLW 924 "no free spare $master"
  }
  nearest $pairs $place
}

# Spares and the tie nets are don't-touch, so each is opened for the
# connection alone.
set ::touched {}
proc attach {iterm net} {
  set inst [$iterm getInst]
  set kept_inst [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] $old
    set kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $kept
  }
  if {$net ne "NULL"} {
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $kept
    dict set ::touched [$net getName] $net
  }
  $inst setDoNotTouch $kept_inst
}

proc distance {a b} {
  lassign [center_of $a] xa ya
  lassign [center_of $b] xb yb
  ord::dbu_to_microns [expr {abs($xa - $xb) + abs($ya - $yb)}]
}

proc microns {place} {
  format "(%.1f, %.1f)" [ord::dbu_to_microns [lindex $place 0]] [ord::dbu_to_microns [lindex $place 1]]
}

switch $::env(ECO_STEP) {
  rewire {
    set before {}
    foreach inst [$block getInsts] {
      dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]
    }
    global_route -start_incremental

    foreach entry $swapped {
      lassign $entry flop readers
      foreach iterm [[net_of [list $flop Q]] getITerms] {
        set reader [[$iterm getInst] getName]
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD" && $reader ni $readers} {
          utl::error FLW 936 "$reader reads $flop, whose polarity changes"
        }
      }
    }

    foreach entry $rewired {
      lassign $entry inst_name pin old_pin new_pin
      set iterm [find_iterm $inst_name $pin]
      if {[$iterm getNet] ne [net_of $old_pin]} {
        utl::error FLW 925 "$inst_name/$pin is not on [join $old_pin /]'s net"
      }
      set net [tree_net [net_of $new_pin] 1 [center_of [$iterm getInst]]]
      attach $iterm $net
      set driver [[driver_of $net] getInst]
      utl::info FLW 926 "$inst_name/$pin moves to [$net getName], from [$driver getName] [format %.1f [distance [$iterm getInst] $driver]] um away"
    }

    foreach entry $gates {
      lassign $entry master inputs load dead
      set load_iterm [find_iterm {*}$load]
      set dead_iterm [find_iterm {*}$dead]
      set out [$load_iterm getNet]
      if {$out ne [$dead_iterm getNet]} {
        utl::error FLW 927 "[join $load /] is not driven by [join $dead /]"
      }

      # the spare nearest the cells that it joins
      set points [list [center_of [$load_iterm getInst]]]
      foreach {pin source} $inputs {
        lappend points [center_of [[driver_of [net_of $source]] getInst]]
      }
      set place [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
        [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]]
      lassign [nearest_spare $master $place] spare distance
      utl::info FLW 928 "[$spare getName] at [microns [center_of $spare]], [format %.1f [ord::dbu_to_microns $distance]] um from its cells, drives [join $load /]"

      # the old gate keeps its inputs and loses its load
      attach $dead_iterm NULL
      foreach {pin source} $inputs {
        set net [tree_net [net_of $source] 1 [center_of $spare]]
        attach [$spare findITerm $pin] $net
        set driver [[driver_of $net] getInst]
        utl::info FLW 929 "[$spare getName]/$pin on [$net getName], from [$driver getName] [format %.1f [distance $spare $driver]] um away"
      }
      utl::info FLW 937 "[$spare getName]/Y to [join $load /], [format %.1f [distance $spare [$load_iterm getInst]]] um away"
      foreach iterm [$spare getITerms] {
        if {[$iterm isOutputSignal]} {
          attach $iterm $out
        }
      }
    }

    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![dict exists $before $name] || [dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]} {
        utl::error FLW 930 "$name was added, moved or resized"
      }
    }
    if {[dict size $before] != [llength [$block getInsts]]} {
      utl::error FLW 931 "the number of cells changed"
    }

    dict for {name net} $::touched {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    utl::info FLW 932 "[dict size $::touched] nets to route again: [join [dict keys $::touched] {, }]"
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/5_2_eco_route_drc.rpt -verbose 1
    if {[check_antennas]} {
      utl::error FLW 933 "antenna violations after the incremental route"
    }
    check_placement
    write_db $::env(ECO_OUTPUT)
    write_sdc [file rootname $::env(ECO_OUTPUT)].sdc
  }

  time {
    define_process_corner -ext_model_index 0 X
    extract_for_timing $::env(RCX_RULES)
    source [file join [file dirname [info script]] port_timing.tcl]
    clear_pad_nets $::env(OBJECTS_DIR)/$::env(RUN_LOG_NAME_STEM)_ports.spef
    set delay [expr {$::env(ECO_CORNER) eq "fast" ? "min" : "max"}]
    set ends {}
    foreach entry $rewired {
      lappend ends -through [lindex $entry 0]/[lindex $entry 1]
    }
    foreach entry $gates {
      lappend ends -to [join [lindex $entry 2] /]
    }
    foreach {kind end} $ends {
      foreach path [find_timing_paths -path_delay $delay $kind [get_pins $end] -group_path_count 1] {
        utl::info FLW 934 "$end: $delay slack [format %.3f [get_property $path slack]] ns at [get_full_name [get_property $path endpoint]]"
      }
    }
    foreach kind {max min} {
      foreach path [find_timing_paths -path_delay $kind -group_path_count 3 -endpoint_path_count 1] {
        utl::info FLW 935 "worst $kind: [format %.3f [get_property $path slack]] ns at [get_full_name [get_property $path endpoint]]"
      }
    }
    report_port_slack
  }
}
