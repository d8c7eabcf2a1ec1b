# grade
# The fast grade runs the core and the AFE clocks 1.2 times faster. GRADE
# sets it, and any other value than the two grades stops the read.
set grade standard
if {[info exists ::env(GRADE)]} {
  set grade $::env(GRADE)
}
switch -- $grade {
  standard {
    set core_period 8.680
    set afe_period 26.04
  }
  fast {
    set core_period 7.233
    set afe_period 21.699
  }
  default {
    error "unknown grade '$grade'"
  }
}

# clocks
create_clock -name core_clk -period $core_period [get_ports clk]
create_clock -name afe0_clk -period $afe_period [get_ports afe0_clk]
create_clock -name afe1_clk -period $afe_period [get_ports afe1_clk]
create_clock -name tck -period 100.0 [get_ports tck]

# The divider in out_port toggles on every falling edge of clk, so the
# forwarded clock rises on clk edges 2, 6, 10 and falls on edges 4, 8, 12.
create_generated_clock -name out_clk -source [get_ports clk] -edges {2 4 6} [get_ports out_clk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# test_mode is strapped low on the board in normal operation
set_case_analysis 0 [get_ports test_mode]
# scan_en is read only while test_mode is high, so it is held low here
set_case_analysis 0 [get_ports scan_en]

# board
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 8.0 [all_outputs]

# afe inputs, launched on both edges of the forwarded clock
set afe0_inputs [get_ports {afe0_frame afe0_data[*]}]
set_input_delay -clock afe0_clk -min 1.5 $afe0_inputs
set_input_delay -clock afe0_clk -max 5.0 $afe0_inputs
set_input_delay -clock afe0_clk -clock_fall -min 1.5 -add_delay $afe0_inputs
set_input_delay -clock afe0_clk -clock_fall -max 5.0 -add_delay $afe0_inputs

set afe1_inputs [get_ports {afe1_frame afe1_data[*]}]
set_input_delay -clock afe1_clk -min 1.5 $afe1_inputs
set_input_delay -clock afe1_clk -max 5.0 $afe1_inputs
set_input_delay -clock afe1_clk -clock_fall -min 1.5 -add_delay $afe1_inputs
set_input_delay -clock afe1_clk -clock_fall -max 5.0 -add_delay $afe1_inputs

# host port
set host_outputs [get_ports {out_data[*] out_valid out_frame irq}]
set_output_delay -clock out_clk -max 7.5 $host_outputs
set_output_delay -clock out_clk -min -1.0 $host_outputs

# Host outputs load on the clk rising edge after out_clk rises, and the host
# samples on the next out_clk rise, one and a half core periods later. Setup is checked against
# that edge and hold against the out_clk rise before the launch. The bench
# asserts in every run that each host output changes only on a clk rising
# edge half a core cycle after out_clk rises.
set_multicycle_path -setup -start 2 -from [get_clocks core_clk] -to [get_clocks out_clk]
set_multicycle_path -hold -start 1 -from [get_clocks core_clk] -to [get_clocks out_clk]

# tap
set_input_delay -clock tck -min 0.0 [get_ports {tms tdi}]
set_input_delay -clock tck -max 40.0 [get_ports {tms tdi}]
set_output_delay -clock tck -min 0.0 [get_ports tdo]
set_output_delay -clock tck -max 40.0 [get_ports tdo]

# The encoder and the resets have no clock on the board. Each input is
# bounded to one core period and has no hold check.
set async_inputs [get_ports {enc_a enc_b rst_n trst_n}]
set_max_delay $core_period -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs

# The pulser and the vehicle's controller read fire, law and alarm without
# a clock from this chip, so these are bounded the same way.
set async_outputs [get_ports {fire law[*] alarm}]
set_max_delay $core_period -ignore_clock_latency -to $async_outputs
set_false_path -hold -to $async_outputs

# The four clocks are asynchronous. Crossings go through gray-coded FIFO
# pointers, two-flop synchronizers and handshakes, and the scan chains also
# link the domains, though they carry nothing while test_mode is low. Each
# crossing is bounded to one core period and has no hold check.
set asynchronous_clocks {core_clk afe0_clk afe1_clk tck}
foreach from $asynchronous_clocks {
  foreach to $asynchronous_clocks {
    if {$from ne $to} {
      set_max_delay $core_period -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
      set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
    }
  }
}
