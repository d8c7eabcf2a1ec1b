source [file join [file dirname [info script]] layout.tcl]
source [file join [file dirname [info script]] spare_cells.tcl]

set insertion_limit 3.5
set skew_limit 0.6
set hold_limit 0.0
# shift mode: every domain's registers within this of the core's, at the
# fast corner
set domain_limit 0.15
# each SRAM's capture leaves must come L to L + tap_window after its clock
# pin, L being its internal latency at the corner
set tap_window 0.6

# the delay-line type, whose every tap serves the two macros of one row
set row_type 256x32

# clock and data slew at which an SRAM's internal latency is read
set sram_slew 0.107

set corner_libraries {
  slow    {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
  typical {sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C typ_1p20V_25C}
  fast    {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}

# path checks by corner: setup at the slow one, hold at the fast one
set corner_paths {slow max typical {} fast min}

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
# for the delay from A_CLK to the internal latches. Returns the latency and
# the table that gave it.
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
    if {![regexp {related_pin\s*:\s*"?A_CLK"?\s*;} $group]} {
      error "a hold_rising group of A_DIN not related to A_CLK in $file"
    }
    set tables [regexp -all -inline \
      {((?:rise|fall)_constraint)\s*\([^)]*\)\s*\{\s*index_1\s*\(\s*"([^"]*)"\s*\)\s*;\s*index_2\s*\(\s*"([^"]*)"\s*\)\s*;\s*values\s*\(([^;]*)\)\s*;} $group]
    if {![llength $tables]} {
      error "a hold_rising group of A_DIN without tables in $file"
    }
    foreach {whole table index_1 index_2 values} $tables {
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
        set source $table
      }
    }
  }
  if {$latency eq ""} {
    error "no hold_rising group on A_DIN in $file"
  }
  list $latency $source
}

proc routed {block} {
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      return 1
    }
  }
  return 0
}

# The layout is flat, and its net names keep the hierarchy's slashes. Read
# with a slash as divider, those names are not found and most nets stay
# unannotated, so a SPEF that divides by slashes is rewritten to divide by
# bars, in place of the extracted one.
proc read_flat_spef {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp -line {^\*DIVIDER\s+(\S)\s*$} $text line divider]} {
    error "no *DIVIDER line in $file"
  }
  if {$divider eq "/"} {
    set file $::env(EXTRACTED_SPEF)
    set channel [open $file w]
    puts -nonewline $channel [regsub -line {^\*DIVIDER\s+/\s*$} $text {*DIVIDER |}]
    close $channel
    set divider |
  }
  sta::set_path_divider $divider
  read_spef $file
  sta::set_path_divider /
}

# parasitics for the constraints just read, extracted once a session
proc parasitics {block} {
  global spef
  if {[info exists spef]} {
    read_flat_spef $spef
    return
  }
  if {[info exists ::env(SPEF_DIR)] && $::env(SPEF_DIR) ne ""} {
    set spef $::env(SPEF_DIR)/$::spef_corner.spef
  } elseif {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    set spef $::env(SPEF)
  }
  if {[info exists spef]} {
    if {![file readable $spef]} {
      error "missing input $spef"
    }
    set ::parasitics "read from $spef"
  } elseif {[routed $block]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(EXTRACTED_SPEF)
    set spef $::env(EXTRACTED_SPEF)
    set ::parasitics "extracted from the routing"
  } else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    set ::parasitics "estimated from placement"
    return
  }
  read_flat_spef $spef

  # Only nets without wires (ports, pads to their bond pads, unused SRAM
  # outputs) and open outputs may be left without parasitics. Open outputs
  # are those of the spare cells not in use and of cells that a metal-only
  # change left without a load, which are named.
  set ::open_outputs {}
  set unwired 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"} {
      incr unwired
    }
  }
  foreach inst [$block getInsts] {
    if {[dict exists $::spares [$inst getName]] && [dict get $::spares [$inst getName] state] eq "used"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] eq "NULL"} {
        incr unwired
        if {![dict exists $::spares [$inst getName]]} {
          lappend ::open_outputs [$inst getName]/[[$iterm getMTerm] getName]
        }
      }
    }
  }
  sta::redirect_string_begin
  report_parasitic_annotation
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation line unannotated]} {
    error "no count of unannotated drivers after reading $spef"
  }
  if {$unannotated > $unwired} {
    error "$unannotated drivers without parasitics from $spef, and only $unwired nets without wires"
  }
}

proc constrain {sdc block} {
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  parasitics $block
}

proc short_name {type} {
  if {![regexp {_(\d+x\d+)_} $type whole size]} {
    return $type
  }
  return $size
}

# worst path to each endpoint of one group, its hold cells counted on those
# paths
proc summarize {label role ends} {
  set endpoints {}
  set cells {}
  set worst ""
  foreach end $ends {
    if {[$end check_role] ne $role} {
      continue
    }
    dict set endpoints [get_full_name [$end pin]] 1
    set slack [expr {[$end slack] * 1e9}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set path [list [get_full_name [get_property $end startpoint]] [get_full_name [$end pin]]]
    }
    foreach point [get_property $end points] {
      set cell [regsub {/[^/]+$} [get_full_name [get_property $point pin]] {}]
      if {[regexp {(?:^|/)hold[0-9]+$} $cell] || $cell in $::hold_spares} {
        dict set cells $cell 1
      }
    }
  }
  if {$worst eq ""} {
    error "no $role path in the group $label"
  }
  list $label [dict size $endpoints] $worst [dict size $cells] {*}$path
}

proc path_groups {side} {
  global sram_cells flops
  set role [expr {$side eq "min" ? "hold" : "setup"}]
  set search [list find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1]
  set rows {}
  dict for {type cells} $sram_cells {
    set name [short_name $type]
    lappend rows [summarize "launched by $name" $role [{*}$search -from $cells]]
    lappend rows [summarize "captured by $name" $role [{*}$search -to $cells]]
  }
  lappend rows [summarize "flip-flop to flip-flop" $role [{*}$search -from $flops -to $flops]]
  return $rows
}

# A sink clocked on the falling edge of its clock sees its rising edge after
# its falling one, and half a period is taken off its arrival.
proc leaf_arrival {pin clock} {
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  if {![string is double -strict $rise] || ![string is double -strict $fall]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  if {$rise > $fall} {
    return [expr {$rise - [get_property $clock period] / 2.0}]
  }
  return $rise
}

# sinks by clock and by cell type
proc clock_sinks {latency} {
  set groups {}
  foreach pin [all_registers -clock_pins] {
    set type [get_property [get_cells -of_objects $pin] ref_name]
    foreach clock [get_property $pin clocks] {
      set group [expr {[dict exists $latency $type] ? $type : "flip-flops"}]
      dict lappend groups [get_property $clock full_name] $group [leaf_arrival $pin $clock]
    }
  }
  if {![dict exists $groups core_clk]} {
    error "no sink of core_clk"
  }
  return $groups
}

# The capture registers of an SRAM are the flip-flops that its outputs reach
# through logic alone. The trace stops at the mode's constants, so a path
# that only test_mode or scan_en opens does not count. An instance without
# capture registers gets no arrivals and fails.
proc sram_taps {latency} {
  global sram_cells
  set leaves {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    dict set leaves [get_full_name [get_cells -of_objects $pin]] $pin
  }

  set rows {}
  dict for {type cells} $sram_cells {
    foreach cell $cells {
      set name [get_full_name $cell]
      set pin [dict get $leaves $name]
      set clocks [get_property $pin clocks]
      if {![llength $clocks]} {
        error "no clock at [get_full_name $pin]"
      }
      set arrival [leaf_arrival $pin [lindex $clocks 0]]

      set arrivals {}
      set outputs [get_pins -of_objects $cell -filter "direction == output"]
      if {[llength $outputs]} {
        foreach end [get_fanout -from $outputs -endpoints_only -flat] {
          set register [get_cells -of_objects $end]
          set register_name [get_full_name $register]
          if {![dict exists $leaves $register_name] || [dict exists $latency [get_property $register ref_name]]} {
            continue
          }
          set leaf [dict get $leaves $register_name]
          set clocks [get_property $leaf clocks]
          if {![llength $clocks]} {
            error "no clock at [get_full_name $leaf], which captures $name"
          }
          dict set arrivals $register_name [leaf_arrival $leaf [lindex $clocks 0]]
        }
      }
      lappend rows [list $name [short_name $type] $arrival [dict get $latency $type] [dict values $arrivals]]
    }
  }
  lsort -index 0 $rows
}

# rows that macros take, as {name type bottom top}: macros whose boxes
# overlap in y share a row
proc row_count {macros} {
  set count 0
  set row_top ""
  foreach macro [lsort -real -index 2 $macros] {
    lassign $macro - - bottom top
    if {$row_top eq "" || $bottom >= $row_top} {
      incr count
      set row_top $top
    } else {
      set row_top [expr {max($row_top, $top)}]
    }
  }
  return $count
}

# SRAMs by the net on their clock pin, with the net's driver. The database
# keeps the backslashes of escaped names, which are dropped here.
proc sram_clock_taps {block} {
  set macros {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $::env(SRAM_MACROS)} {
      continue
    }
    set net [[$inst findITerm A_CLK] getNet]
    if {$net eq "NULL"} {
      error "the clock pin of [$inst getName] is not connected"
    }
    set box [$inst getBBox]
    dict lappend macros [$net getName] [list [string map {\\ {}} [$inst getName]] [short_name $master] \
      [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
  }

  set rows {}
  foreach name [lsort [dict keys $macros]] {
    set driver "a port"
    foreach iterm [[$block findNet $name] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [string map {\\ {}} [[$iterm getInst] getName]]
      }
    }
    lappend rows [list [string map {\\ {}} $name] $driver [lsort -index 0 [dict get $macros $name]]]
  }
  return $rows
}

# functional clock of each register clock pin, SRAMs left out
proc pin_domains {latency} {
  set domains {}
  foreach pin [all_registers -clock_pins] {
    if {[dict exists $latency [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    foreach clock [get_property $pin clocks] {
      dict set domains [get_full_name $pin] [get_property $clock full_name]
    }
  }
  return $domains
}

# In the shift mode one clock reaches every register. Arrivals are grouped
# by each pin's functional clock; a falling-edge sink is taken as for
# clock_sinks.
proc shift_arrivals {domains} {
  set arrivals {}
  set half [expr {[get_property [lindex [all_clocks] 0] period] / 2.0}]
  dict for {name domain} $domains {
    set pin [get_pins $name]
    set rise [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    if {![string is double -strict $rise] || ![string is double -strict $fall]} {
      error "no shift-mode clock arrival at $name"
    }
    set arrival $rise
    if {$rise > $fall} {
      set arrival [expr {$rise - $half}]
    }
    dict lappend arrivals $domain $arrival
  }
  if {![dict exists $arrivals core_clk]} {
    error "no core_clk register in the shift mode"
  }
  return $arrivals
}

# a forwarded clock's edges at its output port, after the edges of its
# waveform
proc forwarded_clocks {} {
  set rows {}
  foreach clock [all_clocks] {
    if {![$clock is_generated]} {
      continue
    }
    foreach pin [$clock sources] {
      if {![$pin is_top_level_port]} {
        continue
      }
      set rise [get_property $pin arrival_max_rise]
      set fall [get_property $pin arrival_max_fall]
      lassign [$clock waveform] rise_edge fall_edge
      foreach value [list $rise_edge $fall_edge $rise $fall] {
        if {![string is double -strict $value]} {
          error "no arrival of [get_full_name $clock] at its port"
        }
      }
      lappend rows [list [get_full_name $clock] [get_full_name $pin] \
        [expr {$rise - $rise_edge * 1e9}] [expr {$fall - $fall_edge * 1e9}]]
    }
  }
  return $rows
}

proc print_paths {title rows} {
  puts ""
  puts $title
  puts [format "%-24s %9s %9s %10s  %s" group endpoints "slack" "hold cells" "worst path"]
  foreach row $rows {
    lassign $row label endpoints slack cells start end
    puts [format "%-24s %9d %9.3f %10d  %s to %s" $label $endpoints $slack $cells $start $end]
  }
}

proc check {} {
  global corner_libraries corner_paths sram_slew insertion_limit skew_limit hold_limit sram_cells flops domain_limit tap_window row_type
  foreach name {CORNER SDC_FILE SHIFT_SDC_FILE EXTRACTED_SPEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      error "$name is not given"
    }
  }
  set corner $::env(CORNER)
  if {![dict exists $corner_libraries $corner]} {
    error "unknown corner $corner"
  }
  set side [dict get $corner_paths $corner]
  set constraints [dict create func $::env(SDC_FILE) shift $::env(SHIFT_SDC_FILE)]

  # libraries of the corner
  lassign [dict get $corner_libraries $corner] cells pads suffix
  set ::spef_corner [regsub {^sg13g2_stdcell_} $cells {}]
  set libraries [list $::env(PLATFORM_DIR)/lib/$cells.lib $::env(PLATFORM_DIR)/lib/$pads.lib]
  foreach macro $::env(SRAM_MACROS) {
    lappend libraries $::env(SRAM_DIR)/lib/${macro}_$suffix.lib
  }
  foreach file [concat $libraries [dict values $constraints]] {
    if {![file readable $file]} {
      error "missing input $file"
    }
  }
  set latency {}
  set sources {}
  foreach macro $::env(SRAM_MACROS) {
    set file $::env(SRAM_DIR)/lib/${macro}_$suffix.lib
    lassign [sram_latency $file $sram_slew] value table
    dict set latency $macro $value
    dict set sources $macro "$table of the hold_rising group of A_DIN against A_CLK in [file tail $file]"
  }
  foreach file $libraries {
    read_liberty $file
  }
  set block [read_layout]
  set ::spares [spare_cells $block]
  set ::open_outputs {}
  set ::hold_spares [lmap name [spares_in $::spares used] {
    expr {[dict get $::spares $name role] eq "hold" ? $name : [continue]}
  }]

  # SRAMs by type and the other registers
  set sram_cells {}
  set flops {}
  foreach cell [all_registers -edge_triggered -cells] {
    set type [get_property $cell ref_name]
    if {[dict exists $latency $type]} {
      dict lappend sram_cells $type $cell
    } else {
      lappend flops $cell
    }
  }
  foreach macro $::env(SRAM_MACROS) {
    if {![dict exists $sram_cells $macro]} {
      error "no instance of $macro in $::env(LAYOUT_DEF)"
    }
  }

  # functional mode: path groups with the derates and uncertainty that the
  # constraints set
  constrain [dict get $constraints func] $block
  set modes {}
  if {$side ne ""} {
    dict set modes func [path_groups $side]
  }

  # Insertion and skew are figures of the tree itself, so the derates that
  # the constraints set for on-chip variation are taken off.
  unset_timing_derate
  set groups [clock_sinks $latency]
  set taps [sram_taps $latency]
  set domains [pin_domains $latency]
  set forwarded [forwarded_clocks]

  # The timer cannot drop one mode's constraints, so it is cleared and the
  # shift mode read afresh, with the parasitics again.
  sta::clear_sta
  constrain [dict get $constraints shift] $block
  if {$side ne ""} {
    dict set modes shift [path_groups $side]
  }
  unset_timing_derate
  # the timing graph is built anew before arrivals are read from it; at the
  # typical corner, where no path group is reported, the timer crashed on
  # the first arrival otherwise
  sta::redirect_string_begin
  report_worst_slack -max
  sta::redirect_string_end
  set shift [shift_arrivals $domains]

  puts "clock report, $corner corner: [file tail $::env(LAYOUT_DEF)], parasitics $::parasitics"
  puts "open outputs of cells in use: [llength $::open_outputs][expr {[llength $::open_outputs] ? " ([join $::open_outputs {, }])" : ""}]"
  puts [spare_summary $::spares]
  puts ""
  puts "SRAM internal latency, at $sram_slew ns clock and data slew:"
  foreach macro [lsort [dict keys $latency]] {
    puts [format "  %-34s %6.3f ns, %s" $macro [dict get $latency $macro] [dict get $sources $macro]]
  }
  puts ""
  puts "clock arrival from the clock pad, without derates:"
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
  foreach row $forwarded {
    lassign $row name port rise fall
    puts [format "%-10s %-34s rises %.3f ns and falls %.3f ns after the edges of its waveform" $name "at the port $port" $rise $fall]
  }
  puts "the rows of clocks other than core_clk are for information"

  # one-sided SRAM taps
  puts ""
  puts "SRAM taps against the clock pins of the flip-flops that capture each macro's outputs, without derates;"
  puts [format "the leaves must come L to L + %.1f ns after the macro's clock pin, L being its internal latency above (ns):" $tap_window]
  puts [format "%-38s %-7s %9s %9s %9s %9s %9s %9s %9s" instance type registers pin "pin + L" "first" "last" "early" "late"]
  set tap_worst ""
  set uncaptured 0
  foreach row $taps {
    lassign $row name type pin internal arrivals
    set tap [expr {$pin + $internal}]
    if {![llength $arrivals]} {
      puts [format "%-38s %-7s %9d %9.3f %9.3f  no capture register found" $name $type 0 $pin $tap]
      incr uncaptured
      continue
    }
    set first [tcl::mathfunc::min {*}$arrivals]
    set last [tcl::mathfunc::max {*}$arrivals]
    set early [expr {$first - $tap}]
    set late [expr {$tap + $tap_window - $last}]
    puts [format "%-38s %-7s %9d %9.3f %9.3f %9.3f %9.3f %+9.3f %+9.3f" $name $type [llength $arrivals] $pin $tap $first $last $early $late]
    set tap_worst [expr {$tap_worst eq "" ? min($early, $late) : min($tap_worst, $early, $late)}]
  }
  puts "the early margin is the first leaf less pin + L, the late one pin + L + $tap_window less the last leaf"

  # the macros on each tap
  puts ""
  puts "SRAM taps, each the net on its macros' clock pins, and the rows that the macros take; a $row_type tap must serve one row:"
  puts [format "%-32s %-28s %-7s %4s  %s" tap driver type rows "macros (y from, to um)"]
  set row_taps 0
  set split_taps 0
  foreach row [sram_clock_taps $block] {
    lassign $row net driver macros
    set type [join [lsort -unique [lmap macro $macros {lindex $macro 1}]] ,]
    set listed [join [lmap macro $macros {
      lassign $macro name - bottom top
      format "%s (%.1f, %.1f)" $name $bottom $top
    }] ", "]
    puts [format "%-32s %-28s %-7s %4d  %s" $net $driver $type [row_count $macros] $listed]
    set delay_lines [lsearch -all -inline -index 1 -exact $macros $row_type]
    if {[llength $delay_lines]} {
      incr row_taps
      if {[row_count $delay_lines] > 1} {
        incr split_taps
      }
    }
  }

  # each domain against the core's flip-flops in the shift mode
  puts ""
  puts "shift mode, register clock arrival from the clk pad by functional domain, without derates:"
  puts [format "%-10s %6s %9s %9s %12s %12s" domain count min max "min - core" "max - core"]
  set core_low [tcl::mathfunc::min {*}[dict get $shift core_clk]]
  set core_high [tcl::mathfunc::max {*}[dict get $shift core_clk]]
  set domain_worst 0.0
  foreach name [lsort [dict keys $shift]] {
    set values [dict get $shift $name]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    puts [format "%-10s %6d %9.3f %9.3f %+12.3f %+12.3f" $name [llength $values] $low $high \
      [expr {$low - $core_low}] [expr {$high - $core_high}]]
    set domain_worst [expr {max($domain_worst, $core_low - $low, $high - $core_high)}]
  }

  set failed {}
  set skew [expr {$all_max - $all_min}]
  if {$all_max > $insertion_limit} {
    lappend failed insertion
  }
  if {$skew > $skew_limit} {
    lappend failed skew
  }
  if {$corner eq "fast" && $domain_worst > $domain_limit} {
    lappend failed "shift-mode domains"
  }
  if {$uncaptured || ($tap_worst ne "" && $tap_worst < 0.0)} {
    lappend failed sram-tap
  }
  if {$split_taps} {
    lappend failed sram-row
  }
  set summary [format "core_clk insertion %.3f ns (limit %.1f), skew %.3f ns (limit %.1f) over flip-flops and SRAM clock pins" \
    $all_max $insertion_limit $skew $skew_limit]

  append summary [format ", shift-mode domains within %.3f ns of the core's registers" $domain_worst]
  if {$corner eq "fast"} {
    append summary [format " (limit %.2f)" $domain_limit]
  }
  if {$tap_worst ne ""} {
    append summary [format ", SRAM tap margin %.3f ns (limit 0.0) to L and L + %.1f ns ahead of the capture leaves" $tap_worst $tap_window]
  }
  if {$uncaptured} {
    append summary ", no capture registers found for $uncaptured of [llength $taps] SRAM instances"
  }
  if {$row_taps} {
    append summary ", $row_type taps within one row [expr {$row_taps - $split_taps}] of $row_taps"
  }

  if {$side ne ""} {
    set check [expr {$side eq "min" ? "hold" : "setup"}]
    set worst ""
    dict for {mode rows} $modes {
      set sdc [file tail [dict get $constraints $mode]]
      print_paths "$check, mode $mode, worst path to each endpoint with the derates and uncertainty of $sdc (ns); hold cells are counted on these paths:" $rows
      foreach row $rows {
        set slack [lindex $row 2]
        set worst [expr {$worst eq "" ? $slack : min($worst, $slack)}]
      }
    }
    puts ""
    if {$check eq "hold"} {
      if {$worst < $hold_limit} {
        lappend failed hold
      }
      append summary [format ", worst hold %.3f ns (limit %.1f) in modes func and shift" $worst $hold_limit]
    } else {
      puts [format "worst setup of these groups %.3f ns, for information" $worst]
    }
  }

  if {[llength $failed]} {
    puts "FAIL clock report $corner: $summary; failed: [join $failed {, }]"
    return 0
  }
  puts "PASS clock report $corner: $summary"
  return 1
}

if {[catch check pass]} {
  puts "FAIL clock report [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : {}}]: $pass"
  exit 1
}
exit [expr {!$pass}]
