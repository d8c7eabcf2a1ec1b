include = "signoff/maladeta_fast.limits.toml"
design = "design_fast.json"
patience = 3

[vars]
layout = "build/flow"

[files]
synth = "$layout/synth/maladeta.v"
odb = "$layout/final/maladeta.odb"
gds = "$layout/final/maladeta.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { GRADE = "fast" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { GRADE = "fast" }

[[corner]]
name = "slow_1p08V_125C"
extra_lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
extra_lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# scan is stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["enc_a", "enc_b"]
to = ["u_core.u_sequencer.u_sync_encoder.meta"]
reason = "the encoder has no clock on the board"

[[crossing]]
scheme = "reset"
from = ["rst_n", "trst_n"]
modes = ["func"]
reason = "each domain's reset is asserted at once and released through its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core.u_afe_rx0.running", "u_core.u_afe_rx1.running", "u_core.u_clock_reset.u_reset_core.sync"]
modes = ["func"]
reason = "the core's reset and its start of an AFE stream clear the synchronizers that cross back, so no stale flag survives a restart"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_afe_rx0.write_gray", "u_core.u_afe_rx0.read_gray", "u_core.u_afe_rx1.write_gray", "u_core.u_afe_rx1.read_gray"]
reason = "Gray-coded FIFO pointers"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_afe_rx0.drop_toggle", "u_core.u_afe_rx0.error_toggle", "u_core.u_afe_rx1.drop_toggle", "u_core.u_afe_rx1.error_toggle"]
reason = "event toggles, one change per AFE frame at most"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_config_ring.cfg_req", "u_core.u_config_ring.cfg_ack", "u_core.u_config_ring.law_req", "u_core.u_config_ring.law_ack", "u_core.u_config_ring.snap_req", "u_core.u_config_ring.snap_ack", "u_core.u_config_ring.hold_ready"]
reason = "four-phase handshakes between the TAP and the core"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_afe_rx0.frames", "u_core.u_afe_rx1.frames"]
to = ["u_core.u_delay_line.pair_data"]
reason = "FIFO words, read only below the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_config_ring.update_law", "u_core.u_config_ring.update_global", "u_core.u_config_ring.law_addr", "u_core.u_config_ring.law_data"]
reason = "held by the TAP from its request until the core's acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_config_ring.snap_hold", "u_core.u_config_ring.law_refused_core"]
reason = "held by the core from its request until the TAP's acknowledge"

[power]
mode = "func"
from_ns = "power_from_ns"
to_ns = "power_to_ns"

# The board's 8 pF load lies above the output pads' Liberty limits, whose
# delay tables reach it.
[[timing.macro_pin]]
name = ["u_pad_*.u_pad/pad"]
reason = "the 8 pF board load of the specification is above the pad cells' capacitance and slew limits, inside their delay tables"

# the kit's extra rules too, which a run of this size leaves out unasked
[decks]
extra_rules = true

# RAM enables and law loads
[[extra_bench]]
top = "maladeta_checks_tb"
files = ["tb/ufd_model.sv", "tb/maladeta_tb.sv", "tests/bench/maladeta_checks_tb.sv"]
plusargs = ["+test=workload", "+test=dec4", "+test=resets", "+test=idcode", "+test=afe", "+test=tables", "+test=entries", "+test=test_mode", "+test=coupling_midseq", "+test=coupling_clear", "+test=coupling_held", "+test=coupling_last"]

# Step rate, carried laws, the whole law table, an update after the last
# firing, a merge of entries whose first steps lie 16 apart (steps 0 and 16,
# and 112 and 128), a status record held behind a window, the A-scan latency
# at eight phases of the AFE frames and an indication that waits just after or
# just before a firing record, an update after law 5 or 6, a step in the
# last cycle of a sequence, frames waiting when fire rises, and a USER_LAW
# capture just after the acknowledge, at the grade of the run's period.
[[extra_bench]]
top = "maladeta_grade_tb"
files = ["tb/ufd_model.sv", "tb/maladeta_tb.sv", "tests/bench/maladeta_grade_tb.sv"]
plusargs = ["+test=encoder_limit", "+test=law_carry", "+test=law_table_full", "+test=law7_last", "+test=merge_far", "+test=merge_far_128", "+test=status_done", "+test=latency_phases", "+test=indication_order", "+test=law6_last",
  "+test=update_after_law", "+test=step_last_cycle", "+test=fire_backlog", "+test=law_capture_ack"]

# cells, outline and shift-mode hold as in the standard grade. The
# sign-off's cell area holds the spare cells, which may take 2% of the
# function's 860,000 um2 at most; the utilization check holds the function's
# own area to 860,000 um2 and the spares to their share.
[[goal]]
figure = "cell_area_um2"
max = 877200

# The workload is fixed in core cycles, so the same energy is spent in a
# window 1.2 times shorter, and the standard grade's 39.6 mW scales with it.
[[goal]]
figure = "power_mw"
max = 47.5

# the die of releases 2.0 to 3.0, 11 um taller for the I/O fillers beside
# the west supply pads: 1,941.60 by 3,371 um
[[goal]]
figure = "die_area_um2"
min = 6545133
max = 6545134

[[goal]]
figure = "hold_slack_shift_fast_1p32V_m40C_ns"
min = 0.05
