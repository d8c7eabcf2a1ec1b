source [file join [file dirname [info script]] layout.tcl]

set insertion_limit 3.5
set skew_limit 0.6

# clock and data slew at which an SRAM's internal latency is read
set sram_slew 0.107

set corner_libraries {
  slow    {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
  typical {sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C typ_1p20V_25C}
  fast    {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}

# position of a value on a table axis: the lower grid index and the fraction
# of the step above it
proc locate {axis value} {
  if {[llength $axis] < 2} {
    error "a table axis of fewer than two points"
  }
  set last [expr {[llength $axis] - 2}]
  for {set index 0} {$index < $last && [lindex $axis [expr {$index + 1}]] < $value} {incr index} {}
  set low [lindex $axis $index]
  set high [lindex $axis [expr {$index + 1}]]
  list $index [expr {($value - $low) / ($high - $low)}]
}

# The SRAM Liberty has no clock-tree path group, so the internal latency is
# taken as the largest hold_rising constraint of A_DIN against A_CLK,
# interpolated at sram_slew on both axes, since a data input's hold stands
# for the delay from A_CLK to the internal latches.
proc sram_latency {file slew} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp -indices {bus\s*\(\s*A_DIN\s*\)} $text found]} {
    error "no bus A_DIN in $file"
  }
  set text [string range $text [lindex $found 1] end]
  if {[regexp -indices {\n\s*bus\s*\(} $text found]} {
    set text [string range $text 0 [lindex $found 0]]
  }

  set latency ""
  foreach group [split [regsub -all {timing\s*\(\s*\)} $text \x01] \x01] {
    if {![regexp {timing_type\s*:\s*hold_rising\s*;} $group]} {
      continue
    }
    set tables [regexp -all -inline \
      {(?:rise|fall)_constraint\s*\([^)]*\)\s*\{\s*index_1\s*\(\s*"([^"]*)"\s*\)\s*;\s*index_2\s*\(\s*"([^"]*)"\s*\)\s*;\s*values\s*\(([^;]*)\)\s*;} $group]
    if {![llength $tables]} {
      error "a hold_rising group of A_DIN without tables in $file"
    }
    foreach {whole index_1 index_2 values} $tables {
      set index_1 [split [string map {" " ""} $index_1] ,]
      set index_2 [split [string map {" " ""} $index_2] ,]
      set values [split [string map {\" "" \\ "" \n "" " " "" \t ""} $values] ,]
      if {[llength $values] != [llength $index_1] * [llength $index_2]} {
        error "an A_DIN hold table of $file does not match its axes"
      }
      lassign [locate $index_1 $slew] row row_fraction
      lassign [locate $index_2 $slew] column column_fraction
      set width [llength $index_2]
      set corners {}
      foreach step {0 1} {
        set base [expr {($row + $step) * $width + $column}]
        set left [lindex $values $base]
        set right [lindex $values [expr {$base + 1}]]
        lappend corners [expr {$left + $column_fraction * ($right - $left)}]
      }
      lassign $corners lower upper
      set value [expr {$lower + $row_fraction * ($upper - $lower)}]
      if {$latency eq "" || $value > $latency} {
        set latency $value
      }
    }
  }
  if {$latency eq ""} {
    error "no hold_rising group on A_DIN in $file"
  }
  return $latency
}

proc routed {block} {
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      return 1
    }
  }
  return 0
}

proc check {} {
  global corner_libraries sram_slew insertion_limit skew_limit
  foreach name {CORNER SDC_FILE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      error "$name is not given"
    }
  }
  set corner $::env(CORNER)
  if {![dict exists $corner_libraries $corner]} {
    error "unknown corner $corner"
  }

  # libraries of the corner
  lassign [dict get $corner_libraries $corner] cells pads suffix
  set libraries [list $::env(PLATFORM_DIR)/lib/$cells.lib $::env(PLATFORM_DIR)/lib/$pads.lib]
  foreach macro $::env(SRAM_MACROS) {
    lappend libraries $::env(SRAM_DIR)/lib/${macro}_$suffix.lib
  }
  foreach file [concat $libraries [list $::env(SDC_FILE)]] {
    if {![file readable $file]} {
      error "missing input $file"
    }
  }
  set latency {}
  foreach macro $::env(SRAM_MACROS) {
    dict set latency $macro [sram_latency $::env(SRAM_DIR)/lib/${macro}_$suffix.lib $sram_slew]
  }
  foreach file $libraries {
    read_liberty $file
  }
  set block [read_layout]
  read_sdc $::env(SDC_FILE)

  # Insertion and skew are figures of the tree itself, so the derates that
  # the constraints set for on-chip variation are taken off.
  unset_timing_derate
  set_propagated_clock [all_clocks]

  # parasitics
  if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    if {![file readable $::env(SPEF)]} {
      error "missing input $::env(SPEF)"
    }
    read_spef $::env(SPEF)
    set parasitics "read from $::env(SPEF)"
  } elseif {[routed $block]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(EXTRACTED_SPEF)
    read_spef $::env(EXTRACTED_SPEF)
    set parasitics "extracted from the routing"
  } else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
  }

  # Sinks by clock and by cell type. A sink clocked on the falling edge of
  # its clock sees its rising edge after its falling one, and half a period
  # is taken off its arrival.
  set groups {}
  foreach pin [all_registers -clock_pins] {
    set type [get_property [get_cells -of_objects $pin] ref_name]
    foreach clock [get_property $pin clocks] {
      set name [get_property $clock full_name]
      set rise [get_property $pin arrival_max_rise]
      set fall [get_property $pin arrival_max_fall]
      if {![string is double -strict $rise] || ![string is double -strict $fall]} {
        error "no clock arrival at [get_full_name $pin]"
      }
      set arrival $rise
      if {$rise > $fall} {
        set arrival [expr {$rise - [get_property $clock period] / 2.0}]
      }
      set group [expr {[dict exists $latency $type] ? $type : "flip-flops"}]
      dict lappend groups $name $group $arrival
    }
  }
  if {![dict exists $groups core_clk]} {
    error "no sink of core_clk"
  }

  puts "clock report, $corner corner: [file tail $::env(LAYOUT_DEF)], parasitics $parasitics"
  puts "SRAM internal latency: hold_rising of A_DIN at $sram_slew ns clock and data slew"
  puts [format "%-10s %-34s %6s %9s %9s %9s %9s %9s" clock sinks count "pin min" "pin max" internal min max]
  set all_min ""
  set all_max ""
  foreach name [lsort [dict keys $groups]] {
    set arrivals {}
    foreach {group arrival} [dict get $groups $name] {
      dict lappend arrivals $group $arrival
    }
    foreach group [lsort [dict keys $arrivals]] {
      set values [dict get $arrivals $group]
      set internal [expr {[dict exists $latency $group] ? [dict get $latency $group] : 0.0}]
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      puts [format "%-10s %-34s %6d %9.3f %9.3f %9.3f %9.3f %9.3f" $name $group [llength $values] \
        $low $high $internal [expr {$low + $internal}] [expr {$high + $internal}]]
      if {$name eq "core_clk"} {
        set low [expr {$low + $internal}]
        set high [expr {$high + $internal}]
        set all_min [expr {$all_min eq "" ? $low : min($all_min, $low)}]
        set all_max [expr {$all_max eq "" ? $high : max($all_max, $high)}]
      }
    }
  }
  puts "the afe0_clk, afe1_clk and tck rows are for information"

  set skew [expr {$all_max - $all_min}]
  set pass [expr {$all_max <= $insertion_limit && $skew <= $skew_limit}]
  puts [format "%s clock report %s: core_clk insertion %.3f ns (limit %.1f), skew %.3f ns (limit %.1f) over flip-flops and SRAM clock pins" \
    [expr {$pass ? "PASS" : "FAIL"}] $corner $all_max $insertion_limit $skew $skew_limit]
  return $pass
}

if {[catch check pass]} {
  puts "FAIL clock report: $pass"
  exit 1
}
exit [expr {!$pass}]
