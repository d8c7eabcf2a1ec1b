# the main bench inside a top that checks the delay-line RAM enables and
# the law loads
BENCH_OUT := build/extra_bench
BENCH_TOP := maladeta_checks_tb
BENCH_FILES := tb/ufd_model.sv tb/maladeta_tb.sv tests/bench/maladeta_checks_tb.sv
BENCH_TESTS := workload dec4 resets idcode afe tables entries test_mode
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

# one fault in each of two copies of the RTL: the delay-line RAMs' A_REN
# stuck at 1, which no output shows, and law_load raised in every cycle of
# the sequencer's ACQUIRE state, inside the A-scan
BENCH_BAD := $(BENCH_OUT)/bad
BENCH_BAD_TEST := afe

extra-bench-bad: $(SCRIPTS_OUT)/sg13g2_stdcell.v
	rm -rf $(BENCH_BAD)
	mkdir -p $(BENCH_BAD)/read_enable $(BENCH_BAD)/law_load
	cp $(RTL) $(BENCH_BAD)/read_enable/
	cp $(RTL) $(BENCH_BAD)/law_load/
	sed -i "15s/(~write)/(1'b1)/" $(BENCH_BAD)/read_enable/sram_256x32.v
	grep -qF ".A_REN      (1'b1)," $(BENCH_BAD)/read_enable/sram_256x32.v
	sed -i "/^        ACQUIRE: begin$$/a\          law_load <= 1'b1;" $(BENCH_BAD)/law_load/sequencer.v
	grep -qx "          law_load <= 1'b1;" $(BENCH_BAD)/law_load/sequencer.v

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
	@echo "the extra bench failed on both faulty copies of the RTL, as it must"
