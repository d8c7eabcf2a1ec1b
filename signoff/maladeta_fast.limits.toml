# Maladeta-UFD chip, fast grade: limits from its specification
# The core runs at 138.24 MHz. The AFE clocks (three core periods) and out_clk
# (two) keep their ratios to it, TCK and scan shift keep their rates, and the
# port budgets in ns are the standard grade's.
kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[limits]
ir_drop_pct = 3

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[timing]
max_delay_ns = 7.233

# functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.233
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "out_clk"
modes = ["func"]
period_ns = 14.466
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "afe0_clk"
modes = ["func"]
period_ns = 21.699
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "afe1_clk"
modes = ["func"]
period_ns = 21.699
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "tck"
modes = ["func"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.25]

# scan shift clock
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# afe inputs, both edges of the forwarded clock
[[timing.port]]
name = "afe*_data*"
modes = ["func"]
input_ns = [1.5, 5.0]
both_edges = true
against = "pin"

[[timing.port]]
name = "afe*_frame"
modes = ["func"]
input_ns = [1.5, 5.0]
both_edges = true
against = "pin"

# host port against the forwarded out_clk
[[timing.port]]
name = "out_data*"
modes = ["func"]
output_ns = [-1.0, 7.5]
against = "pin"

[[timing.port]]
name = "out_valid"
modes = ["func"]
output_ns = [-1.0, 7.5]
against = "pin"

[[timing.port]]
name = "out_frame"
modes = ["func"]
output_ns = [-1.0, 7.5]
against = "pin"

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [-1.0, 7.5]
against = "pin"

# tap
[[timing.port]]
name = "tms"
modes = ["func"]
input_pct = [0, 40]
against = "pin"

[[timing.port]]
name = "tdi"
modes = ["func"]
input_pct = [0, 40]
against = "pin"

[[timing.port]]
name = "tdo"
modes = ["func"]
output_pct = [0, 40]
against = "pin"

# scan shift tester interface
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
against = "pin"

# board drive and load at every pad
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 8000

# The chip's ports are the kit's bond pads on TopMetal2, and the routing
# check counts ports as nets on their layer, so it cannot hold signals to
# Metal5 on this chip. The signal wires' layers are checked on the final DEF
# by the project's own script instead.
[routing]
top_supply_layer = "TopMetal2"

[decks]
density = true

# figures printed by the testbench
[[goal]]
figure = "bench_beam_sample_cycles"
max = 6.0

[[goal]]
figure = "bench_max_ascan_latency_cycles"
max = 24

# outline at 53% core utilization, from RTL freeze on
[[goal]]
figure = "die_area_um2"
max = 6600000
