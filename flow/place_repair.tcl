# Slew, load and fanout repair, then setup, on the global placement.
# Timing-driven placement sizes for slack only and leaves weak drivers on
# long wires.
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_last_gasp
