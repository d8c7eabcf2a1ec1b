foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design $::env(TOP)

read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# The constraints give these outputs no hold check. It is lifted here and a
# zero minimum from the register's clock pin takes its place, so the timer
# reports the shortest path to each pin beside the longest.
set outputs [get_ports {fire law[*] alarm}]
unset_path_exceptions -hold -to $outputs
set_min_delay 0 -ignore_clock_latency -to $outputs

set out [open $::env(OUTPUT) w]
puts $out "grade\t$::env(GRADE)"
puts $out "corner\t$::env(CORNER)"
puts $out [format "period\t%.4f" [get_property [get_clocks core_clk] period]]

# each port's register, its clock arrival and its paths to the pin
foreach port $outputs {
  set name [get_full_name $port]
  set starts [get_fanin -to $port -startpoints_only -flat]
  if {[llength $starts] != 1} {
    error "$name: [llength $starts] startpoints, not one register"
  }
  set clock_pin [lindex $starts 0]
  set clocks [lmap clock [get_property $clock_pin clocks] { get_full_name $clock }]
  if {$clocks ne "core_clk"} {
    error "$name: register clock pin [get_full_name $clock_pin] has clocks {$clocks}, not core_clk alone"
  }

  set row [list port $name [get_full_name $clock_pin]]
  set vertex [lindex [sta::Pin_vertices $clock_pin] 0]
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    lappend row [format %.4f [get_property $path arrival]]
  }

  # The path's arrival counts from the clock pin, as the bound's
  # -ignore_clock_latency makes it. The pin's own arrival less the clock's
  # must give the same figure, which ties the two columns together.
  set register [get_full_name [get_cells -of_objects $clock_pin]]
  foreach side {min max} clock [lrange $row 3 4] {
    foreach edge {rise fall} {
      set ends [find_timing_paths -path_delay $side -${edge}_to $port]
      if {[llength $ends] != 1} {
        error "$name: no $side path to its $edge"
      }
      set end [lindex $ends 0]
      set start [get_property $end startpoint]
      if {[get_full_name [get_cells -of_objects $start]] ne $register} {
        error "$name: the $side $edge path starts at [get_full_name $start], not on $register"
      }
      set delay [expr {[$end data_arrival_time] * 1e9}]
      set arrival [get_property [lindex [get_property $end points] end] arrival]
      if {abs($arrival - $clock - $delay) > 0.001} {
        error "$name: the $side $edge path arrives at $arrival ns, not $clock + $delay ns"
      }
      lappend row [format %.4f $delay]
    }
  }
  puts $out [join $row \t]
}
puts $out end
close $out
