foreach name {LAYOUT_DB REPORT CORNER LIB_FILES SDC_FILE PLATFORM_DIR} {
  if {![info exists ::env($name)]} {
    puts "clock_report: $name is not given"
    exit 1
  }
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(LAYOUT_DB)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

# Internal clock latency of each SRAM type, the hold constraint of A_DIN at
# 0.107 ns clock and data slew in the macro's Liberty.
set sram_latency [dict get {
  slow {256x32 0.85 512x16 0.68 512x64 0.99}
  fast {256x32 0.32 512x16 0.25 512x64 0.37}
} $::env(CORNER)]

set block [ord::get_db_block]

proc pad_output {port} {
  foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
      return [[[$iterm getInst] findITerm p2c] getNet]
    }
  }
  error "no pad on port $port"
}

# clock pins of registers and SRAMs behind a net, in normal operation
proc clock_sinks {net} {
  set found {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        lappend found [list $iterm [string range [$master getName] 14 19]]
      } elseif {[$master isSequential] && [$master findMTerm GCLK] eq "NULL"} {
        lappend found [list $iterm register]
      } elseif {$pin ne "A1"} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

proc latency {iterm half_period} {
  set name [string map {[ \\[ ] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  expr {fmod([get_property [get_pins $name] arrival_max_rise], $half_period)}
}

set report [open $::env(REPORT) w]
puts $report "Clock arrival at $::env(CORNER) corner, from the clock pin of the chip"
puts $report ""
puts $report [format "%-10s %-9s %6s %8s %8s %8s %9s" clock sinks count "min ns" "max ns" "mean ns" "internal"]

set core_ends {}
foreach {clock port} {core_clk clk afe0_clk afe0_clk afe1_clk afe1_clk tck tck} {
  set half [expr {[get_property [get_clocks $clock] period] / 2.0}]
  set root [pad_output $port]
  if {$clock ne "core_clk"} {
    foreach iterm [$root getITerms] {
      if {[$iterm isInputSignal]} {
        set root [[[$iterm getInst] findITerm X] getNet]
      }
    }
  }
  set groups {}
  foreach sink [clock_sinks $root] {
    lassign $sink iterm kind
    dict lappend groups $kind [latency $iterm $half]
  }
  set ends {}
  foreach kind [lsort [dict keys $groups]] {
    set values [lsort -real [dict get $groups $kind]]
    set internal [expr {[dict exists $sram_latency $kind] ? [dict get $sram_latency $kind] : 0.0}]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts $report [format "%-10s %-9s %6d %8.3f %8.3f %8.3f %9.2f" $clock $kind [llength $values] \
      [lindex $values 0] [lindex $values end] $mean $internal]
    foreach value $values {
      lappend ends [expr {$value + $internal}]
    }
  }
  set ends [lsort -real $ends]
  dict set spreads $clock [list [lindex $ends 0] [lindex $ends end]]
}

puts $report ""
puts $report "SRAM pins count with their internal latency added."
puts $report ""
puts $report [format "%-10s %12s %10s" clock "insertion ns" "skew ns"]
dict for {clock spread} $spreads {
  lassign $spread low high
  puts $report [format "%-10s %12.3f %10.3f" $clock $high [expr {$high - $low}]]
}
close $report
