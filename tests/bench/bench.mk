# the main bench inside a top that checks the delay-line RAM enables and
# the law loads
BENCH_OUT := build/extra_bench
BENCH_TOP := maladeta_checks_tb
BENCH_FILES := tb/ufd_model.sv tb/maladeta_tb.sv tests/bench/maladeta_checks_tb.sv
BENCH_TESTS := workload dec4 resets idcode afe tables entries test_mode coupling_midseq coupling_clear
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

extra-bench-bad: $(SCRIPTS_OUT)/sg13g2_stdcell.v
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
