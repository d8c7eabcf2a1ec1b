# the main bench inside a top that checks the delay-line RAM enables and
# the law loads
BENCH_OUT := build/extra_bench
BENCH_TOP := maladeta_checks_tb
BENCH_FILES := tb/ufd_model.sv tb/maladeta_tb.sv tests/bench/maladeta_checks_tb.sv
BENCH_TESTS := workload dec4 resets idcode afe tables entries test_mode coupling_midseq coupling_clear coupling_held coupling_last
BENCH_SIM = $(call GATE_SIM,$(BENCH_TOP)) $(GATE_MODELS)

.PHONY: extra-bench extra-bench-bad

# a run passes on exit 0 with BENCH PASS as its last verdict and all three counts
extra-bench: $(SCRIPTS_OUT)/sg13g2_stdcell.v
	@mkdir -p $(BENCH_OUT)
	@failed=; for test in $(BENCH_TESTS); do \
	  log=$(BENCH_OUT)/$$test.log; \
	  if $(BENCH_SIM) $(RTL) $(BENCH_FILES) +test=$$test > $$log 2>&1 \
	     && [ "$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1)" = "BENCH PASS" ] \
	     && [ "$$(grep -cE '^(delay-line RAM pins|delay-line RAM slots|law loads): ' $$log)" = 3 ]; then \
	    echo "$$test: pass"; \
	  else \
	    echo "$$test: FAIL (see $$log)"; failed="$$failed $$test"; \
	  fi; \
	  grep -E '^(delay-line RAM pins|delay-line RAM slots|law loads): ' $$log | sed 's/^/  /' || true; \
	done; \
	if [ -n "$$failed" ]; then echo "extra bench failed:$$failed"; exit 1; fi

# one fault in each of six copies of the RTL: the delay-line RAMs' A_REN
# stuck at 1, which no output shows, and law_load raised in every cycle of
# the sequencer's ACQUIRE state, inside the A-scan; then for loss of
# coupling, no apply in the gap after a firing, so that a change of the
# global fields made in mid-sequence waits for the end of the sequence
# (coupling_gap), the global fields acting from the copy of an update
# instead of from its apply (coupling_copy), irq_clear kept set after the
# copy, so that the rise of alarm in the same update is cleared again
# (clear_stays), and irq_clear lost when the core copies it in a sequence
# (clear_in_sequence). A bench error shows only in the verdict, not in
# the simulator's exit status, so these four are judged by their verdict.
BENCH_BAD := $(BENCH_OUT)/bad
BENCH_BAD_TEST := afe
BENCH_BAD_COUPLING := coupling_gap coupling_copy clear_stays clear_in_sequence

extra-bench-bad: extra-bench-held-bad
	rm -rf $(BENCH_BAD)
	mkdir -p $(BENCH_BAD)/read_enable $(BENCH_BAD)/law_load $(addprefix $(BENCH_BAD)/,$(BENCH_BAD_COUPLING))
	cp $(RTL) $(BENCH_BAD)/read_enable/
	cp $(RTL) $(BENCH_BAD)/law_load/
	for copy in $(BENCH_BAD_COUPLING); do cp $(RTL) $(BENCH_BAD)/$$copy/; done
	sed -i "15s/(~write)/(1'b1)/" $(BENCH_BAD)/read_enable/sram_256x32.v
	grep -qF ".A_REN      (1'b1)," $(BENCH_BAD)/read_enable/sram_256x32.v
	sed -i "/^        ACQUIRE: begin$$/a\          law_load <= 1'b1;" $(BENCH_BAD)/law_load/sequencer.v
	grep -qx "          law_load <= 1'b1;" $(BENCH_BAD)/law_load/sequencer.v
	sed -i "s/^              cfg_apply <= 1'b1;$$/              cfg_apply <= 1'b0;/" $(BENCH_BAD)/coupling_gap/sequencer.v
	[ "$$(grep -cx "              cfg_apply <= 1'b0;" $(BENCH_BAD)/coupling_gap/sequencer.v)" = 1 ]
	sed -i "s/assign cfg_global = {11'd0, applied_global};/assign cfg_global = {11'd0, hold_global};/" $(BENCH_BAD)/coupling_copy/config_ring.v
	grep -qF "assign cfg_global = {11'd0, hold_global};" $(BENCH_BAD)/coupling_copy/config_ring.v
	sed -i "/irq_clear <= update_global\[60:53\];/,/irq_clear <= 8'd0;/s/irq_clear <= 8'd0;/irq_clear <= update_global[60:53];/" \
	  $(BENCH_BAD)/clear_stays/config_ring.v
	[ "$$(grep -cF 'irq_clear <= update_global[60:53];' $(BENCH_BAD)/clear_stays/config_ring.v)" = 2 ]
	sed -i "/irq_clear <= 8'd0;/,/irq_clear <= update_global/s/else if (cfg_copy)$$/else if (cfg_copy \& cfg_apply)/" \
	  $(BENCH_BAD)/clear_in_sequence/config_ring.v
	[ "$$(grep -cF 'else if (cfg_copy & cfg_apply)' $(BENCH_BAD)/clear_in_sequence/config_ring.v)" = 1 ]

	if $(BENCH_SIM) $(addprefix $(BENCH_BAD)/read_enable/,$(notdir $(RTL))) $(BENCH_FILES) \
	    +test=$(BENCH_BAD_TEST) > $(BENCH_BAD)/read_enable.log 2>&1; then \
	  echo "the extra bench passed a delay-line RAM that reads in its write slot"; exit 1; fi
	grep -m 1 'u_ram0.u_ram.u_pin_check: read and write in the same cycle' $(BENCH_BAD)/read_enable.log
	grep -m 1 'delay-line RAM 0: read and write in the same cycle' $(BENCH_BAD)/read_enable.log
	grep -E '^(BENCH|delay-line RAM pins:|delay-line RAM slots:)' $(BENCH_BAD)/read_enable.log
	[ "$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_BAD)/read_enable.log | tail -1 | cut -c1-10)" = "BENCH FAIL" ]

	if $(BENCH_SIM) $(addprefix $(BENCH_BAD)/law_load/,$(notdir $(RTL))) $(BENCH_FILES) \
	    +test=$(BENCH_BAD_TEST) > $(BENCH_BAD)/law_load.log 2>&1; then \
	  echo "the extra bench passed a law load inside an A-scan"; exit 1; fi
	grep -m 2 'law_load 1 with pt_valid' $(BENCH_BAD)/law_load.log
	grep -E '^law loads:' $(BENCH_BAD)/law_load.log
	[ "$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_BAD)/law_load.log | tail -1 | cut -c1-10)" = "BENCH FAIL" ]

	$(BENCH_SIM) $(addprefix $(BENCH_BAD)/coupling_gap/,$(notdir $(RTL))) $(BENCH_FILES) \
	  +test=coupling_midseq > $(BENCH_BAD)/coupling_gap.log 2>&1 || true
	if [ "$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_BAD)/coupling_gap.log | tail -1 | cut -c1-10)" != "BENCH FAIL" ]; then \
	  echo "the extra bench passed a global field change that waits for the end of the sequence"; exit 1; fi
	grep -m 1 'alarm 0 at the fire of law 1, expected 1' $(BENCH_BAD)/coupling_gap.log
	grep -m 1 'after the rise: USER_STATUS coupling_lost 0, expected 1' $(BENCH_BAD)/coupling_gap.log
	grep -E '^BENCH (PASS|FAIL)' $(BENCH_BAD)/coupling_gap.log | tail -1

	$(BENCH_SIM) $(addprefix $(BENCH_BAD)/coupling_copy/,$(notdir $(RTL))) $(BENCH_FILES) \
	  +test=coupling_midseq > $(BENCH_BAD)/coupling_copy.log 2>&1 || true
	if [ "$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_BAD)/coupling_copy.log | tail -1 | cut -c1-10)" != "BENCH FAIL" ]; then \
	  echo "the extra bench passed global fields that act before the gap"; exit 1; fi
	grep -m 1 'alarm 1 after the copy, before the gap, expected 0' $(BENCH_BAD)/coupling_copy.log
	grep -m 1 'irq 1 after the copy, before the gap, expected 0' $(BENCH_BAD)/coupling_copy.log
	grep -E '^BENCH (PASS|FAIL)' $(BENCH_BAD)/coupling_copy.log | tail -1

	$(BENCH_SIM) $(addprefix $(BENCH_BAD)/clear_stays/,$(notdir $(RTL))) $(BENCH_FILES) \
	  +test=coupling_clear > $(BENCH_BAD)/clear_stays.log 2>&1 || true
	if [ "$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_BAD)/clear_stays.log | tail -1 | cut -c1-10)" != "BENCH FAIL" ]; then \
	  echo "the extra bench passed a rise of alarm cleared by the irq_clear of its own update"; exit 1; fi
	grep -m 1 'after the update: USER_STATUS coupling_lost 0, expected 1' $(BENCH_BAD)/clear_stays.log
	grep -m 1 'irq 0 at the fire of law 1, expected 1' $(BENCH_BAD)/clear_stays.log
	grep -E '^BENCH (PASS|FAIL)' $(BENCH_BAD)/clear_stays.log | tail -1

	$(BENCH_SIM) $(addprefix $(BENCH_BAD)/clear_in_sequence/,$(notdir $(RTL))) $(BENCH_FILES) \
	  +test=coupling_clear > $(BENCH_BAD)/clear_in_sequence.log 2>&1 || true
	if [ "$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_BAD)/clear_in_sequence.log | tail -1 | cut -c1-10)" != "BENCH FAIL" ]; then \
	  echo "the extra bench passed an irq_clear lost in mid-sequence"; exit 1; fi
	grep -m 1 'irq 1 after the copy, before the gap, expected 0' $(BENCH_BAD)/clear_in_sequence.log
	grep -E '^BENCH (PASS|FAIL)' $(BENCH_BAD)/clear_in_sequence.log | tail -1
	@echo "the extra bench failed on all six faulty copies of the RTL, as it must"

# One fault for each of coupling_held and coupling_last, in copies of the
# RTL, run ahead of the six above. The sequencer applies the holding
# configuration as soon as the acquisition has ended, while the firing
# record still waits (apply_in_wait, for coupling_held). A sequence whose
# last law is law 1 goes from that law's record straight to its status
# record, as it does after law 7, so an update copied in law 1's A-scan is
# applied only after the status record's snapshot (status_first, for
# coupling_last). Each run must end in BENCH FAIL with the lines quoted.
BENCH_HELD_BAD := $(BENCH_OUT)/bad_held

.PHONY: extra-bench-held-bad

extra-bench-held-bad: $(SCRIPTS_OUT)/sg13g2_stdcell.v
	rm -rf $(BENCH_HELD_BAD)
	mkdir -p $(BENCH_HELD_BAD)/apply_in_wait $(BENCH_HELD_BAD)/status_first
	cp $(RTL) $(BENCH_HELD_BAD)/apply_in_wait/
	cp $(RTL) $(BENCH_HELD_BAD)/status_first/
	sed -i "/^        ACQUIRE: begin$$/a\          if (acq_seen) cfg_apply <= 1'b1;" $(BENCH_HELD_BAD)/apply_in_wait/sequencer.v
	[ "$$(grep -cx "          if (acq_seen) cfg_apply <= 1'b1;" $(BENCH_HELD_BAD)/apply_in_wait/sequencer.v)" = 1 ]
	sed -i "s/^            if (last_slot) begin$$/            if (last_slot | (cur_slot == 3'd1)) begin/" $(BENCH_HELD_BAD)/status_first/sequencer.v
	[ "$$(grep -cF "if (last_slot | (cur_slot == 3'd1)) begin" $(BENCH_HELD_BAD)/status_first/sequencer.v)" = 1 ]

	$(BENCH_SIM) $(addprefix $(BENCH_HELD_BAD)/apply_in_wait/,$(notdir $(RTL))) $(BENCH_FILES) \
	  +test=coupling_held > $(BENCH_HELD_BAD)/apply_in_wait.log 2>&1 || true
	if [ "$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_HELD_BAD)/apply_in_wait.log | tail -1 | cut -c1-10)" != "BENCH FAIL" ]; then \
	  echo "the extra bench passed a configuration applied while a firing record waits"; exit 1; fi
	grep -m 1 'alarm changed while law 0.s record waited' $(BENCH_HELD_BAD)/apply_in_wait.log
	grep -m 1 'firing record law 0 step 3 byte 6 bit 4 (alarm after the firing) is 0, model 1' $(BENCH_HELD_BAD)/apply_in_wait.log
	grep -m 1 'firing records (law:alarm bit) 0:0 1:0, expected 0:1 1:0' $(BENCH_HELD_BAD)/apply_in_wait.log
	grep -E '^BENCH (PASS|FAIL)' $(BENCH_HELD_BAD)/apply_in_wait.log | tail -1

	$(BENCH_SIM) $(addprefix $(BENCH_HELD_BAD)/status_first/,$(notdir $(RTL))) $(BENCH_FILES) \
	  +test=coupling_last > $(BENCH_HELD_BAD)/status_first.log 2>&1 || true
	if [ "$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_HELD_BAD)/status_first.log | tail -1 | cut -c1-10)" != "BENCH FAIL" ]; then \
	  echo "the extra bench passed an update after the last firing applied after the status record"; exit 1; fi
	grep -m 1 'status record step 2 coupling_lost 0, model 1' $(BENCH_HELD_BAD)/status_first.log
	grep -E '^BENCH (PASS|FAIL)' $(BENCH_HELD_BAD)/status_first.log | tail -1
	@echo "the extra bench failed on both faulty copies of the RTL, as it must"

# Either grade. Every run of the main bench and the extra bench, built with
# Verilator
# as the sign-off's bench check builds them, at the standard grade's core
# period and the fast grade's (tests/bench/grade_runs.py); the same at
# release 2.1's bench (BENCH_BEFORE_REV, main's head when the work began),
# exported beside the checkout; and the FIGURE lines of all of them in a
# generated table (tests/bench/bench_figures.py). The runs must pass.
BENCH_GRADES := build/bench_grades
BENCH_BEFORE_REV := d6813ba
BENCH_PERIOD_STANDARD := 8.68
BENCH_PERIOD_FAST := 7.233
BENCH_FIGURES := runs/fast_grade_bench_figures.rst

.PHONY: bench-grades bench-grades-before bench-figures bench-afe-apart
bench-grades:
	tests/bench/grade_runs.py $(BENCH_GRADES)/after --period $(BENCH_PERIOD_STANDARD) --period $(BENCH_PERIOD_FAST)

bench-grades-before:
	rm -rf $(BENCH_GRADES)/before_src && mkdir -p $(BENCH_GRADES)/before_src/build
	git archive $(BENCH_BEFORE_REV) | tar -x -C $(BENCH_GRADES)/before_src
	$(MAKE) --no-print-directory -C $(BENCH_GRADES)/before_src eco2-sources
	tests/bench/grade_runs.py $(BENCH_GRADES)/before --root $(BENCH_GRADES)/before_src --period $(BENCH_PERIOD_STANDARD)

# from the logs of the two targets above
bench-figures:
	{ echo ".. Generated by make bench-figures (tests/bench/bench_figures.py) from the"; \
	  echo "   run logs of make bench-grades-before and make bench-grades; do not edit."; \
	  echo; \
	  tests/bench/bench_figures.py --compare-logs --title "Release 2.1's bench and this one at 8.680 ns" \
	    "release 2.1=$(BENCH_GRADES)/before/{bench}/$(BENCH_PERIOD_STANDARD)" \
	    "this bench=$(BENCH_GRADES)/after/{bench}/$(BENCH_PERIOD_STANDARD)"; \
	  tests/bench/bench_figures.py --title "This bench at 8.680 and 7.233 ns" \
	    "8.680 ns=$(BENCH_GRADES)/after/{bench}/$(BENCH_PERIOD_STANDARD)" \
	    "7.233 ns=$(BENCH_GRADES)/after/{bench}/$(BENCH_PERIOD_FAST)"; \
	} > $(BENCH_FIGURES).new
	mv $(BENCH_FIGURES).new $(BENCH_FIGURES)
	@grep -c 'verdict' $(BENCH_FIGURES) > /dev/null

# The fast grade's core against the standard grade's AFE clocks: the core
# at 7.233 ns and both AFEs at 26.04 ns, through the bench-only plusarg
# +afe_period_ns, which this target alone uses. The front ends then deliver
# a frame every 7.2 core cycles where the specification has one every six,
# and the workload run must fail on the beam sample rate.
BENCH_APART := $(BENCH_GRADES)/afe_apart

bench-afe-apart: $(SCRIPTS_OUT)/sg13g2_stdcell.v
	mkdir -p $(BENCH_APART)
	$(call GATE_SIM,maladeta_tb) $(GATE_MODELS) $(RTL) tb/ufd_model.sv tb/maladeta_tb.sv \
	  +test=workload +afe_period_ns=26.04 +period_ns=$(BENCH_PERIOD_FAST) > $(BENCH_APART)/workload.log 2>&1 || true
	if [ "$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_APART)/workload.log | tail -1 | cut -c1-10)" != "BENCH FAIL" ]; then \
	  echo "the bench passed the core at 7.233 ns with the AFE clocks at 26.04 ns"; exit 1; fi
	grep -m 1 'workload: one beam sample every 7.20 core cycles' $(BENCH_APART)/workload.log
	grep -E '^FIGURE beam_sample_cycles' $(BENCH_APART)/workload.log
	grep -E '^BENCH (PASS|FAIL)' $(BENCH_APART)/workload.log | tail -1
	@echo "the bench failed with the AFE clocks apart from three core periods, as it must"
