# Internal clock latency of each SRAM type at the slow corner: the hold
# constraint of A_DIN at 0.107 ns clock and data slew, as the plan derives it.
set ::sram_latency {256x32 0.85 512x16 0.68 512x64 0.99}

# delay cells for levelling, with their delay at the slow corner into one
# clock pin
set ::delay_cells {
  sg13g2_dlygate4sd3_1 0.62
  sg13g2_dlygate4sd2_1 0.34
  sg13g2_dlygate4sd1_1 0.26
  sg13g2_buf_2 0.15
}

proc sta_pin {iterm} {
  get_pins [string map {[ \\[ ] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# latency of a clock pin at the slow corner, whichever edge it takes
proc latency_of {iterm half_period} {
  set arrival [get_property [sta_pin $iterm] arrival_max_rise]
  expr {fmod($arrival, $half_period)}
}

# latest register behind a net, through buffers, inverters and clock gates
proc latest_behind {net half_period} {
  set latest 0.0
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [loads_of $net] {
      set inst [$iterm getInst]
      if {[is_register $inst]} {
        set latest [expr {max($latest, [latency_of $iterm $half_period])}]
      } elseif {![[$inst getMaster] isBlock] && [[$iterm getMTerm] getName] ne "A1"} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $latest
}

# the clock gates, inverters and muxes at the ends of a gate tap's tree
proc gated_pins {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [loads_of $net] {
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm X] getNet]
      } elseif {[[$iterm getMTerm] getName] ne "A1"} {
        lappend found $iterm
      }
    }
  }
  return $found
}

# A chain of delay cells ahead of one pin, or behind the driver of a net.
# Behind a driver a copy of the driver comes first and later cells go in
# ahead of it, so that the weak delay cells never drive the tree below.
proc add_delay {target delay name} {
  global delay_cells
  set count 0
  # a pin at the end of a long wire takes a buffer first, so that the delay
  # cells ahead of it see a sharp edge and give their nominal delay
  if {[dict exists $target head] && $delay > 0.1} {
    set driver [[[driver_of [[dict get $target iterm] getNet]] getInst] getName]
    if {![string match *clock_level_${name}_* $driver]} {
      set delay [expr {$delay - [place_delay target [dict get $target head] $name]}]
      incr count
    }
  }
  if {[dict get $target kind] eq "net" && $delay > 0.1} {
    set net [[ord::get_db_block] findNet [get_full_name [dict get $target net]]]
    set head [[[[driver_of $net] getInst] getMaster] getName]
    set delay [expr {$delay - [place_delay target $head $name]}]
    incr count
  }
  while {$delay > 0.05} {
    set chosen {}
    foreach {cell value} $delay_cells {
      if {$value <= $delay + 0.04} {
        set chosen $cell
        break
      }
    }
    if {$chosen eq ""} {
      break
    }
    set delay [expr {$delay - [place_delay target $chosen $name]}]
    incr count
  }
  return $count
}

# The new cell goes between the driver and the net, which keeps its loads,
# so the next one goes on the net that now leaves the driver.
proc place_delay {target_name cell name} {
  global delay_cells
  upvar $target_name target
  incr ::level_count
  set suffix ${name}_$::level_count
  if {[dict get $target kind] eq "pin"} {
    set iterm [dict get $target iterm]
    insert_buffer -buffer_cell $cell -load_pins [sta_pin $iterm] -location [center_of [$iterm getInst]] \
      -buffer_name clock_level_$suffix -net_name clock_level_$suffix
  } else {
    set net [[ord::get_db_block] findNet [get_full_name [dict get $target net]]]
    set inst [insert_buffer -buffer_cell $cell -net [dict get $target net] -location [center_of [[driver_of $net] getInst]] \
      -buffer_name clock_level_$suffix -net_name clock_level_$suffix]
    set inst [[ord::get_db_block] findInst [get_full_name $inst]]
    dict set target net [get_nets [[[$inst findITerm A] getNet] getName]]
  }
  if {[dict exists $delay_cells $cell]} {
    return [dict get $delay_cells $cell]
  }
  return 0.15
}

# Bring every gated branch of a tap level with the tap's latest one, then
# every tap of a clock level with the latest tap.
proc level_clock {taps half_period share {floor 0.0}} {
  set added 0
  set tap_latency {}
  foreach tap $taps {
    set gate_targets {}
    set latest_gated 0.0
    if {[dict get $tap gates] eq "NULL"} {
      set gated_ends {}
    } else {
      set gated_ends [gated_pins [dict get $tap gates]]
    }
    foreach iterm $gated_ends {
      set behind [expr {[latest_behind [[lindex [lmap o [[$iterm getInst] getITerms] {expr {[$o isOutputSignal] ? $o : [continue]}}] 0] getNet] $half_period]}]
      lappend gate_targets [list $iterm $behind]
      set latest_gated [expr {max($latest_gated, $behind)}]
    }
    foreach item $gate_targets {
      lassign $item iterm behind
      incr added [add_delay [dict create kind pin iterm $iterm] [expr {$share * ($latest_gated - $behind)}] gate]
    }
    set registers 0.0
    if {[dict get $tap registers] ne "NULL"} {
      set registers [latest_behind [dict get $tap registers] $half_period]
    }
    lappend tap_latency [list $tap $registers $latest_gated]
  }
  set latest $floor
  foreach item $tap_latency {
    lassign $item tap registers gated
    set latest [expr {max($latest, $registers, $gated)}]
  }
  foreach item $tap_latency {
    lassign $item tap registers gated
    if {$registers > 0} {
      incr added [add_delay [dict create kind net net [get_nets [[dict get $tap registers] getName]]] [expr {$share * ($latest - $registers)}] tap]
    }
    if {$gated > 0} {
      incr added [add_delay [dict create kind net net [get_nets [[dict get $tap gates] getName]]] [expr {$share * ($latest - $gated)}] tap]
    }
  }
  return [list $latest $added]
}

# The flow copies clock inverters next to their registers after the taps
# are wired, and a tap can then drive more than the 8 pins that the
# libraries allow. Such loads are split among buffers, nearest together.
proc split_fanout {net limit} {
  set loads [lsort -real -index 1 [lsort -real -index 2 [lmap iterm [loads_of $net] {
    list $iterm {*}[center_of [$iterm getInst]]
  }]]]
  if {[llength $loads] <= $limit} {
    return 0
  }
  set master [[[[driver_of $net] getInst] getMaster] getName]
  set count 0
  for {set first 0} {$first < [llength $loads]} {incr first $limit} {
    set group [lrange $loads $first [expr {$first + $limit - 1}]]
    set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / [llength $group]}]
    incr ::level_count
    insert_buffer -buffer_cell $master -load_pins [lmap item $group {sta_pin [lindex $item 0]}] -location [list $x $y] \
      -buffer_name clock_split_$::level_count -net_name clock_split_$::level_count
    incr count
  }
  incr count [split_fanout $net $limit]
  return $count
}

set ::level_count 0
set split 0
foreach tap $::clock_taps {
  foreach kind {registers gates} {
    if {[dict get $tap $kind] ne "NULL"} {
      incr split [split_fanout [dict get $tap $kind] 8]
    }
  }
}
utl::info FLW 849 "$split buffers for taps over 8 loads"

# The delay cells run slower than their nominal delay behind a slow edge,
# so each round asks for a share of what is missing and the last the rest.
estimate_parasitics -placement
set core_taps {}
set port_taps {}
set port_groups {}
foreach tap $::clock_taps {
  set name [dict get $tap name]
  if {[regexp {^clock_(afe[01]_clk|tck)} $name whole port]} {
    lappend port_taps $tap
    dict lappend port_groups $port $tap
  } else {
    lappend core_taps $tap
  }
}
# half periods from the constraints, which follow the grade
set port_halves {}
foreach clock {afe0_clk afe1_clk tck} {
  dict set port_halves $clock [expr {[get_property [get_clocks $clock] period] / 2.0}]
}
set ::core_half [expr {[get_property [get_clocks core_clk] period] / 2.0}]
foreach share {0.6 0.8 1.0} {
  dict for {port taps} $port_groups {
    lassign [level_clock $taps [dict get $port_halves $port] $share] latency added
    utl::info FLW 846 "$port at [format %.3f $latency] ns, $added delay cells"
  }
  estimate_parasitics -placement
}

# In the shift mode each test clock mux takes the core clock on A1, and its
# registers must then arrive with the core's, or every path between the
# domains needs hold padding. With test_mode at 1 for the while, the core
# clock reaches them through A1, past the AND that stills the AFE test wire
# in the functional mode.
proc shift_latency {tap} {
  set latest 0.0
  foreach kind {registers gates} {
    if {[dict get $tap $kind] ne "NULL"} {
      set latest [expr {max($latest, [latest_behind [dict get $tap $kind] $::core_half])}]
    }
  }
  return $latest
}

# back from a tap through its levelling cells to its mux
proc tap_mux {tap} {
  set mux [[driver_of [dict get $tap registers]] getInst]
  while {[$mux findITerm A1] eq "NULL"} {
    set mux [[driver_of [[$mux findITerm A] getNet]] getInst]
  }
  return $mux
}

# A domain that comes later than the core's registers in the shift mode
# cannot be trimmed at its mux. The AFE domains come late over their test
# chains, which are mostly wire, so that their lateness shrinks less from
# the slow corner to the fast one than the core's tree does: 0.26 ns late
# here left the AFE0 domain 0.165 ns after the core at the fast corner,
# over the 0.15 ns target (run 41). The core is levelled up to within
# 0.15 ns of the latest AFE domain here. Levelling it up to the tck domain,
# 0.6 ns later, raised its insertion by 0.3 ns and the hold cells with it
# (run 33), and the tck domain ends within 0.08 ns of the core at the fast
# corner without that.
set_case_analysis 1 [get_ports test_mode]
set latest_domain 0.0
set latest_afe 0.0
foreach tap $port_taps {
  set latency [shift_latency $tap]
  set latest_domain [expr {max($latest_domain, $latency)}]
  if {[regexp {^clock_afe} [dict get $tap name]]} {
    set latest_afe [expr {max($latest_afe, $latency)}]
  }
}
set_case_analysis 0 [get_ports test_mode]
utl::info FLW 856 "test clock domains at [format %.3f $latest_domain] ns at most in the shift mode, AFE domains at [format %.3f $latest_afe] ns"

foreach share {0.6 0.8 1.0} {
  lassign [level_clock $core_taps $::core_half $share [expr {$latest_afe - 0.15}]] core_latency added
  utl::info FLW 845 "core_clk at [format %.3f $core_latency] ns, $added delay cells for [format %.0f [expr {100 * $share}]]%"
  estimate_parasitics -placement
}

# the domains that come early are delayed at their mux's test input
set_case_analysis 1 [get_ports test_mode]
foreach share {0.7 1.0} {
  dict for {port taps} $port_groups {
    set mux [tap_mux [lindex $taps 0]]
    set shift 0.0
    foreach tap $taps {
      set shift [expr {max($shift, [shift_latency $tap])}]
    }
    set added [add_delay [dict create kind pin iterm [$mux findITerm A1] head sg13g2_buf_4] [expr {$share * ($core_latency - $shift)}] shift]
    utl::info FLW 850 "[$mux getName]: registers at [format %.3f $shift] ns in the shift mode, $added delay cells"
  }
  estimate_parasitics -placement
}
set_case_analysis 0 [get_ports test_mode]

# Registers behind nested clock gates can still come early. Each last
# driver of such registers gets a delay ahead of its input.
proc level_leaves {taps half_period target} {
  set drivers {}
  set queue {}
  foreach tap $taps {
    foreach kind {registers gates} {
      if {[dict get $tap $kind] ne "NULL"} {
        lappend queue [dict get $tap $kind]
      }
    }
  }
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [loads_of $net] {
      set inst [$iterm getInst]
      if {[is_register $inst]} {
        dict lappend drivers [[[driver_of $net] getInst] getName] [latency_of $iterm $half_period]
      } elseif {![[$inst getMaster] isBlock] && [[$iterm getMTerm] getName] ne "A1"} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  set added 0
  dict for {name latencies} $drivers {
    set inst [[ord::get_db_block] findInst $name]
    set output [[lindex [lmap o [$inst getITerms] {expr {[$o isOutputSignal] ? $o : [continue]}}] 0] getNet]
    if {[llength [loads_of $output]] != [llength $latencies]} {
      continue
    }
    set input [$inst findITerm [expr {[$inst findITerm CLK] ne "NULL" ? "CLK" : "A"}]]
    set missing [expr {$target - [tcl::mathfunc::max {*}$latencies]}]
    if {$input ne "NULL" && $missing > 0.08} {
      incr added [add_delay [dict create kind pin iterm $input] $missing leaf]
    }
  }
  return $added
}

foreach share {0.8 1.0} {
  set added [level_leaves $core_taps $::core_half [expr {$core_latency - (1.0 - $share) * 0.5}]]
  utl::info FLW 848 "core_clk last drivers: $added delay cells"
  estimate_parasitics -placement
}

# Each SRAM clock pin must come at least its internal latency L and at most
# L + 0.6 ns before the leaves of the registers that capture its outputs,
# so that the skew only lengthens the read at the fast grade. A tap's delay
# moves all of its pins alike, so its latest pin is aimed 0.1 ns beyond L
# ahead of the earliest capture leaf of the macros on the tap, and its
# earliest pin must still lie within L + 0.6 ns of the last leaf. Any
# earlier aim, and the macro, which counts with L added, would stretch the
# core's skew past 0.6 ns: aimed at the middle of the window, the 256x32
# pins came 0.62 ns ahead of the latest register.
proc capture_leaves {macro} {
  set cell [get_cells [string map {[ \\[ ] \\]} [$macro getName]]]
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  set leaves {}
  foreach end [get_fanout -from $outputs -endpoints_only -flat] {
    foreach pin [get_pins -of_objects [get_cells -of_objects $end]] {
      if {[get_property $pin is_register_clock]} {
        lappend leaves $pin
      }
    }
  }
  return $leaves
}

set windows {}
foreach tap $::sram_taps {
  set latencies {}
  foreach iterm [loads_of [dict get $tap net]] {
    foreach leaf [capture_leaves [$iterm getInst]] {
      lappend latencies [expr {fmod([get_property $leaf arrival_max_rise], $::core_half)}]
    }
  }
  if {![llength $latencies]} {
    utl::error FLW 866 "no register captures the outputs of [dict get $tap name]'s SRAMs"
  }
  set low [tcl::mathfunc::min {*}$latencies]
  set high [tcl::mathfunc::max {*}$latencies]
  set internal [dict get $::sram_latency [dict get $tap type]]
  dict set windows [dict get $tap name] [list [expr {$low - $internal - 0.1}] [expr {$high - $internal - 0.6}]]
  utl::info FLW 867 "[dict get $tap name]: [llength $latencies] capture leaves at [format %.3f $low] to [format %.3f $high] ns"
  if {$high - $low > 0.5} {
    utl::warn FLW 868 "[dict get $tap name]: capture leaves spread over [format %.3f [expr {$high - $low}]] ns, more than the window leaves"
  }
}

foreach share {0.7 1.0 1.0} {
  foreach tap $::sram_taps {
    set pins [lmap iterm [loads_of [dict get $tap net]] {latency_of $iterm $::core_half}]
    set latest [tcl::mathfunc::max {*}$pins]
    set missing [expr {[lindex [dict get $windows [dict get $tap name]] 0] - $latest}]
    set added [add_delay [dict create kind net net [get_nets [[dict get $tap net] getName]]] [expr {$share * $missing}] sram]
    utl::info FLW 847 "[dict get $tap name] [format %.3f $missing] ns before its aim, pins [format %.3f [expr {$latest - [tcl::mathfunc::min {*}$pins]}]] ns apart, $added delay cells"
  }
  estimate_parasitics -placement
}
foreach tap $::sram_taps {
  lassign [dict get $windows [dict get $tap name]] aim earliest
  foreach iterm [loads_of [dict get $tap net]] {
    set latency [latency_of $iterm $::core_half]
    if {$latency < $earliest} {
      utl::warn FLW 869 "[[$iterm getInst] getName] on [dict get $tap name]: clock pin at [format %.3f $latency] ns, [format %.3f [expr {$earliest - $latency}]] ns before its window"
    }
  }
}

source [file join [file dirname [info script]] scan_order.tcl]
order_scan_chains 40.0
gate_scan_inputs {afe0_data[0] afe0_data[1] afe1_data[0] afe1_data[1]}

detailed_placement
estimate_parasitics -placement

# Port budgets follow the tree once it is built, so the constraints are read
# again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
