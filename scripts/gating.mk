# clock gating by unit on the workload: flip-flops behind a gate, the clock
# toggles that the gates save, and the ungated banks that rarely change
TOP ?= maladeta
FINAL ?= build/flow/final
SCRIPTS_OUT ?= build/scripts
SIGNOFF_OUT ?= build/signoff/$(TOP)
GATING_NETLIST ?= $(CHECK_FINAL)/$(TOP).v
GATING_ACTIVITY ?= $(SIGNOFF_OUT)/activity/activity.tcl
GATING_CELLS ?= $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef

.PHONY: gating-report gating-report-bad

gating-report:
	@mkdir -p $(SCRIPTS_OUT)
	@status=0; scripts/gating_report.py --lef $(GATING_CELLS) $(GATING_NETLIST) $(GATING_ACTIVITY) > $(SCRIPTS_OUT)/gating_report.txt || status=$$?; \
	  cat $(SCRIPTS_OUT)/gating_report.txt; exit $$status

gating-report-bad:
	@mkdir -p $(SCRIPTS_OUT)
	@if scripts/gating_report.py --lef $(GATING_CELLS) tests/cases/gating_bad.v tests/cases/gating_bad.tcl > $(SCRIPTS_OUT)/gating_report_bad.log; then \
	  cat $(SCRIPTS_OUT)/gating_report_bad.log; echo "the gating report passed an activity file with a line cut short"; exit 1; fi
	cat $(SCRIPTS_OUT)/gating_report_bad.log
	grep -q '^FAIL gating report: tests/cases/gating_bad.tcl line 12: unparsed activity line' $(SCRIPTS_OUT)/gating_report_bad.log
	@echo "the gating report failed on tests/cases/gating_bad.tcl, as it must"
