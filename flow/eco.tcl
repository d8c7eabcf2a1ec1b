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

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# A first scan flop that needs more padding than the bound leaves takes its
# clock from higher in its tree, at the same polarity, where the net has
# room for one more load: from as high as it can, but no more than 0.15 ns
# before the earliest flip-flop of the design, which keeps the skew over
# the flip-flops (0.37 ns at the slow corner) under its 0.6 ns limit. Three
# levels up left such a flop 0.13 ns short of hold at the fast corner once
# the chains followed the tree; from a tap's net, a head came 1.2 ns before
# every other flip-flop; no earlier than the earliest, it was 0.03 ns
# short, and 0.15 ns before it, 0.04 ns over. Allowing 0.2 ns, or nets of
# up to seven loads, chose the same net.
proc earliest_flop {} {
  set earliest ""
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[string match RM_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set arrival [expr {min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
    if {$earliest eq "" || $arrival < $earliest} {
      set earliest $arrival
    }
  }
  return $earliest
}

proc sta_iterm {iterm} {
  get_pins [string map {[ \\[ ] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc clock_early {inst earliest} {
  set iterm [$inst findITerm CLK]
  set inverted 0
  set chosen NULL
  for {set level 0} {$level < 8} {incr level} {
    set driver [driver_of [$iterm getNet]]
    if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv|dlygate)} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    if {[string match sg13g2_inv_* [[[$driver getInst] getMaster] getName]]} {
      set inverted [expr {!$inverted}]
    }
    set iterm [[$driver getInst] findITerm A]
    set net [$iterm getNet]
    set source [driver_of $net]
    if {$source eq "NULL" || [get_property [sta_iterm $source] arrival_max_rise] < $earliest - 0.15} {
      break
    }
    if {$level >= 1 && !$inverted && [llength [$net getITerms]] <= 6} {
      set chosen $net
      set chosen_level $level
    }
  }
  if {$chosen eq "NULL"} {
    return
  }
  set clock_pin [$inst findITerm CLK]
  lappend ::eco_nets [$clock_pin getNet] $chosen
  $clock_pin disconnect
  $clock_pin connect $chosen
  utl::info FLW 854 "[$inst getName] clocked from [$chosen getName], [expr {$chosen_level + 1}] levels up"
}

# hold repair on extracted wires, the routes of changed nets redone
remove_fillers
set before [locations]
set ::eco_nets {}
global_route -start_incremental

# The incremental session drops the extracted parasitics, and the repair
# estimates the wires from the placement, hence its margin.
extracted_slack

# first scan flops behind each input pad
proc scan_heads {} {
  set heads {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
      set p2c [[$iterm getInst] findITerm p2c]
      if {[[$iterm getMTerm] getName] ne "pad" || $p2c eq "NULL" || [$p2c getNet] eq "NULL"} {
        continue
      }
      set queue [list [$p2c getNet]]
      while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach load [$net getITerms] {
          if {![$load isInputSignal]} {
            continue
          }
          if {[[$load getMTerm] getName] eq "SCD"} {
            lappend heads [list [$bterm getName] [$p2c getNet] [$load getInst]]
          } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} [[[$load getInst] getMaster] getName]]} {
            foreach output [[$load getInst] getITerms] {
              if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend queue [$output getNet]
              }
            }
          }
        }
      }
    }
  }
  return $heads
}

# The scan inputs share their pads with AFE data, and in normal operation
# the path from such a pad to the first scan flop of a chain crosses into
# another clock and keeps the 8.68 ns bound from a 5.0 ns input delay. In
# the shift mode, where the tester's input delay is 16 ns, the same bound
# less 0.13 ns for the other mode's wires (ECO_SCAN_BOUND) is given to these
# paths, so that hold repair does not pad them past it. With 0.23 ns, the
# first flop of chain 1 kept 0.18 ns of functional setup and only 0.04 ns
# of shift-mode hold at the fast corner.
if {[info exists ::env(ECO_SCAN_BOUND)]} {
  set earliest [earliest_flop]
  foreach item [scan_heads] {
    lassign $item port pad_net head
    set pin [string map {[ \\[ ] \\]} "[$head getName]/SCD"]
    if {[get_property [get_pins $pin] slack_min] < 0.5} {
      clock_early $head $earliest
    }
    set_max_delay $::env(ECO_SCAN_BOUND) -ignore_clock_latency -from [get_ports $port] -to [get_pins $pin]
    utl::info FLW 852 "scan input $port to [$head getName] bounded to $::env(ECO_SCAN_BOUND) ns"
  }
}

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
foreach net $::eco_nets {
  dict set touched [$net getName] $net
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
