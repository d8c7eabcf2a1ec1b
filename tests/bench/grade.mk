# the grade bench, every run at the standard and the fast core period
GRADE_OUT := build/grade_bench
GRADE_TOP := maladeta_grade_tb
GRADE_FILES := tb/ufd_model.sv tb/maladeta_tb.sv tests/bench/maladeta_grade_tb.sv
GRADE_TESTS := encoder_limit law_carry law_table_full law7_last law6_last merge_far merge_far_128 status_done latency_phases \
  indication_order step_last_cycle fire_backlog update_after_law law_capture_ack
GRADE_PERIODS := $(BENCH_PERIOD_STANDARD) $(BENCH_PERIOD_FAST)
GRADE_SIM = $(call GATE_SIM,$(GRADE_TOP)) $(GATE_MODELS)
comma := ,

# Runs that fail on the current RTL, each with its row in signoff/pending.
# Such a run is reported and does not stop the target, but one that passes
# while it is listed here does, so that the list is kept true.
GRADE_OPEN :=

.PHONY: grade-bench grade-bench-bad

grade-bench: $(SCRIPTS_OUT)/sg13g2_stdcell.v
	@mkdir -p $(GRADE_OUT)
	@failed=; for period in $(GRADE_PERIODS); do for test in $(GRADE_TESTS); do \
	  log=$(GRADE_OUT)/$$test-$$period.log; \
	  status=0; $(GRADE_SIM) $(RTL) $(GRADE_FILES) +test=$$test +period_ns=$$period > $$log 2>&1 || status=$$?; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1 | cut -c1-10); \
	  case " $(GRADE_OPEN) " in *" $$test "*) open=1;; *) open=;; esac; \
	  if [ $$status = 0 ] && [ "$$verdict" = "BENCH PASS" ]; then \
	    if [ -n "$$open" ]; then echo "$$test $$period: pass, but it is listed as open"; failed="$$failed $$test@$$period"; \
	    else echo "$$test $$period: pass"; fi; \
	  elif [ -n "$$open" ]; then \
	    echo "$$test $$period: FAIL, open (signoff/pending)"; \
	  else \
	    echo "$$test $$period: FAIL (see $$log)"; failed="$$failed $$test@$$period"; \
	  fi; \
	  grep -E "^($$test: |BENCH FAIL at )" $$log | sed 's/^/  /' || true; \
	done; done; \
	if [ -n "$$failed" ]; then echo "grade bench failed:$$failed"; exit 1; fi

# One fault for each run, in copies of the RTL, run at the fast grade: the
# sticky encoder_overrun never set (overrun_never, for encoder_limit), an
# integer delay of 255 taken as 255 (clamp_lost, for law_carry, whose law 3
# writes 255 in the fast grade alone), bit 15 of a USER_LAW word dropped on
# its way into the core (law_top_bit, for law_table_full), and the holding
# configuration applied once the last slot's acquisition has ended, before its
# record and the status record's snapshot (apply_before_status, for
# law7_last), bit 3 of merge_step inverted where it selects the merged first
# step's upper bits onto the write bus (merge_far_step, for merge_far), the
# same inversion for bit 7 of the first step alone (merge_first_bit7, for
# merge_far_128), stat_rec_valid read as 0 where the sequence waits for the
# previous status record to leave (status_unheld, for status_done), a pair
# formed only once both FIFOs hold two frames, one sample period late
# (pair_late, for latency_phases), pairs spaced seven core cycles apart
# (pair_spaced_7, for latency_phases' beam sample interval), and the host port
# taking a waiting indication ahead of a waiting firing record
# (indication_first, for indication_order), a step in the cycle that ends a
# sequence left pending until the next step (step_missed, for
# step_last_cycle), one frame of each FIFO discarded when fire rises (pop_one,
# for fire_backlog), the status snapshot taken without waiting for the apply
# after the last firing (snapshot_early, for update_after_law), and USER_LAW
# bit 25 cleared one tck edge ahead of the counts (capture_ahead, for
# law_capture_ack). law6_last has no copy. Each run must end in BENCH FAIL
# with the lines quoted.
GRADE_BAD := $(GRADE_OUT)/bad
GRADE_BAD_COPIES := overrun_never clamp_lost law_top_bit apply_before_status merge_far_step merge_first_bit7 status_unheld \
  pair_late pair_spaced_7 indication_first step_missed pop_one snapshot_early capture_ahead

# copy, run, a line that the log must hold
define grade_bad_run
	$(GRADE_SIM) $(addprefix $(GRADE_BAD)/$(1)/,$(notdir $(RTL))) $(GRADE_FILES) +test=$(2) \
	  +period_ns=$(BENCH_PERIOD_FAST) > $(GRADE_BAD)/$(1).log 2>&1 || true
	if [ "$$(grep -E '^BENCH (PASS|FAIL)' $(GRADE_BAD)/$(1).log | tail -1 | cut -c1-10)" != "BENCH FAIL" ]; then \
	  echo "the grade bench passed $(2) on the faulty copy $(1)"; exit 1; fi
	grep -m 1 -E "$(3)" $(GRADE_BAD)/$(1).log
	grep -E '^BENCH (PASS|FAIL)' $(GRADE_BAD)/$(1).log | tail -1

endef

grade-bench-bad: $(SCRIPTS_OUT)/sg13g2_stdcell.v
	rm -rf $(GRADE_BAD)
	mkdir -p $(addprefix $(GRADE_BAD)/,$(GRADE_BAD_COPIES))
	for copy in $(GRADE_BAD_COPIES); do cp $(RTL) $(GRADE_BAD)/$$copy/; done
	sed -i "s/pair_drop, overrun, echo_lost,/pair_drop, 1'b0, echo_lost,/" $(GRADE_BAD)/overrun_never/sequencer.v
	[ "$$(grep -cF "pair_drop, 1'b0, echo_lost," $(GRADE_BAD)/overrun_never/sequencer.v)" = 1 ]
	sed -i "s/read_data\[11:4\] == 8'd255 ? 8'd254 :/read_data[11:4] == 8'd255 ? 8'd255 :/" $(GRADE_BAD)/clamp_lost/law_table.v
	[ "$$(grep -cF "read_data[11:4] == 8'd255 ? 8'd255 :" $(GRADE_BAD)/clamp_lost/law_table.v)" = 1 ]
	sed -i "s/law_data <= shift_low\[15:0\];/law_data <= {1'b0, shift_low[14:0]};/" $(GRADE_BAD)/law_top_bit/config_ring.v
	[ "$$(grep -cF "law_data <= {1'b0, shift_low[14:0]};" $(GRADE_BAD)/law_top_bit/config_ring.v)" = 1 ]
	sed -i "/^        ACQUIRE: begin$$/a\          if (last_slot \& acq_seen) cfg_apply <= 1'b1;" $(GRADE_BAD)/apply_before_status/sequencer.v
	[ "$$(grep -cx "          if (last_slot & acq_seen) cfg_apply <= 1'b1;" $(GRADE_BAD)/apply_before_status/sequencer.v)" = 1 ]
	sed -i "s/^        if (merge_step\[(b - MIN_LSB)\/QUARTER\])$$/        if ((b - MIN_LSB)\/QUARTER == 3 ? !merge_step[3] : merge_step[(b - MIN_LSB)\/QUARTER])/" $(GRADE_BAD)/merge_far_step/run_table.v
	[ "$$(grep -cF "if ((b - MIN_LSB)/QUARTER == 3 ? !merge_step[3] : merge_step[(b - MIN_LSB)/QUARTER])" $(GRADE_BAD)/merge_far_step/run_table.v)" = 1 ]
	sed -i "s/^        if (merge_step\[(b - MIN_LSB)\/QUARTER\])$$/        if (b == FIRST_LSB + 7 ? !merge_step[3] : merge_step[(b - MIN_LSB)\/QUARTER])/" $(GRADE_BAD)/merge_first_bit7/run_table.v
	[ "$$(grep -cF "if (b == FIRST_LSB + 7 ? !merge_step[3] : merge_step[(b - MIN_LSB)/QUARTER])" $(GRADE_BAD)/merge_first_bit7/run_table.v)" = 1 ]
	sed -i "s/^  wire status_done   = (state == STATUS) & ~stat_rec_valid & (settle == 2'd0);$$/  wire status_done   = (state == STATUS) \& ~1'b0 \& (settle == 2'd0);/" $(GRADE_BAD)/status_unheld/sequencer.v
	[ "$$(grep -cxF "  wire status_done   = (state == STATUS) & ~1'b0 & (settle == 2'd0);" $(GRADE_BAD)/status_unheld/sequencer.v)" = 1 ]
	sed -i "s/^  wire       both = head0_valid & head1_valid;$$/  wire       both = (fill0 >= 3'd2) \& (fill1 >= 3'd2);/" $(GRADE_BAD)/pair_late/delay_line.v
	[ "$$(grep -cxF "  wire       both = (fill0 >= 3'd2) & (fill1 >= 3'd2);" $(GRADE_BAD)/pair_late/delay_line.v)" = 1 ]
	sed -i "s/^  wire       spaced = slot >= 3'd5;$$/  wire       spaced = slot >= 3'd6;/" $(GRADE_BAD)/pair_spaced_7/delay_line.v
	[ "$$(grep -cxF "  wire       spaced = slot >= 3'd6;" $(GRADE_BAD)/pair_spaced_7/delay_line.v)" = 1 ]
	sed -i "s/locked ? owner : fire_rec_valid ? FIRE : stat_rec_valid ? STATUS : INDICATION;/locked ? owner : ind_rec_valid ? INDICATION : fire_rec_valid ? FIRE : stat_rec_valid ? STATUS : INDICATION;/" $(GRADE_BAD)/indication_first/out_port.v
	[ "$$(grep -cF "locked ? owner : ind_rec_valid ? INDICATION : fire_rec_valid ? FIRE :" $(GRADE_BAD)/indication_first/out_port.v)" = 1 ]
	sed -i "s/^  wire pending_start = status_done & (pending | step_seen) & run;$$/  wire pending_start = status_done \& pending \& run;/" $(GRADE_BAD)/step_missed/sequencer.v
	[ "$$(grep -cxF "  wire pending_start = status_done & pending & run;" $(GRADE_BAD)/step_missed/sequencer.v)" = 1 ]
	sed -i "s/^  wire \[2:0\] left\([01]\) = fire_start ? fill[01] : flush\([01]\);$$/  wire [2:0] left\1 = fire_start ? {2'd0, head\1_valid} : flush\2;/" $(GRADE_BAD)/pop_one/delay_line.v
	[ "$$(grep -cE "^  wire \[2:0\] left([01]) = fire_start \? \{2'd0, head\1_valid\} : flush\1;$$" $(GRADE_BAD)/pop_one/delay_line.v)" = 2 ]
	sed -i "s/^              settle    <= 2'd3;$$/              settle    <= 2'd0;/" $(GRADE_BAD)/snapshot_early/sequencer.v
	[ "$$(grep -cxF "              settle    <= 2'd0;" $(GRADE_BAD)/snapshot_early/sequencer.v)" = 1 ]
	sed -i "s/{38'd0, law_uncounted, ~core_ready,/{38'd0, law_pending, ~core_ready,/" $(GRADE_BAD)/capture_ahead/config_ring.v
	[ "$$(grep -cF "{38'd0, law_pending, ~core_ready," $(GRADE_BAD)/capture_ahead/config_ring.v)" = 1 ]

	$(call grade_bad_run,overrun_never,encoder_limit,encoder_limit: outside: USER_STATUS overrun count [0-9]+$(comma) encoder_overrun 0)
	$(call grade_bad_run,clamp_lost,law_carry,law_carry: law 3 A-scan of the first sequence: point [0-9]+ is [0-9]+$(comma) the model of the scene as meant [0-9]+$(comma) and no alignment within one sample matches)
	$(call grade_bad_run,law_top_bit,law_table_full,law_table_full: law [0-7] from window start [0-9]+ matches the model at no alignment)
	$(call grade_bad_run,apply_before_status,law7_last,law7_last: coupling_steps 0 to 3 .*: status record step [0-9]+ coupling_lost 1$(comma) expected 0)
	$(call grade_bad_run,merge_far_step,merge_far,merge_far: indication of entry 0 closed at step [0-9]+: first step [0-9]+$(comma) expected [0-9]+)
	$(call grade_bad_run,merge_first_bit7,merge_far_128,merge_far_128: indication of entry 0 closed at step [0-9]+: first step [0-9]+$(comma) expected [0-9]+)
	$(call grade_bad_run,status_unheld,status_done,status_done: status records \(step:position\) .*$(comma) expected .*)
	$(call grade_bad_run,pair_late,latency_phases,latency_phases: AFE frames [0-9.]+ core cycles later: A-scan latency [0-9.]+ core cycles$(comma) above the limit of 24)
	$(call grade_bad_run,pair_spaced_7,latency_phases,latency_phases: AFE frames [0-9.]+ core cycles later: one beam sample every [0-9.]+ core cycles$(comma) not 6)
	$(call grade_bad_run,indication_first,indication_order,indication_order: step [0-9]+: the indication of entry [0-9]+ began [0-9]+ core cycles after the last point of law 0's A-scan$(comma) ahead of its waiting firing record)
	$(call grade_bad_run,step_missed,step_last_cycle,step_last_cycle: no law enabled$(comma) step B [0-9]+ core cycles after step A: status records \(step:position\) [0-9]+:[0-9]+$(comma) 0 overruns; the interface gives a sequence for each step$(comma) [0-9]+:[0-9]+ [0-9]+:[0-9]+$(comma) and no overrun)
	$(call grade_bad_run,pop_one,fire_backlog,fire_backlog: step [0-9]+$(comma) AFEs 100 ppm fast$(comma) fire [0-9.]+ core cycles after a frame's word 3: sample 0 is the pair launched [0-9.]+ core cycles before fire$(comma) which was visible when fire rose)
	$(call grade_bad_run,snapshot_early,update_after_law,update_after_law: law [56] last$(comma) coupling_steps 0 to 1 in its A-scan$(comma) bad A-scan 2: status record step [0-9]+ coupling_lost 0$(comma) expected 1)
	$(call grade_bad_run,capture_ahead,law_capture_ack,law_capture_ack: tck stopped [0-9.]+ us$(comma) Capture-DR at rising edge 4 of tck after the one that entered Update-DR: pending 0$(comma) written count [0-9]+$(comma) refused count [0-9]+ \([0-9]+ and [0-9]+ before the word\); the interface gives pending 1 or the written count [0-9]+)
	@echo "the grade bench failed on all fourteen faulty copies of the RTL, as it must"
