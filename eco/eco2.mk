# ECO 2: alarm in the firing record and IDCODE version 2, a metal-only
# change on release 2.0's spare cells
ECO2 := build/eco2
ECO2_SRC := $(ECO2)/src
ECO2_PATCHES := eco/eco2_rtl.patch $(wildcard eco/eco2_tb.patch)
ECO2_RTL := $(patsubst rtl/%,$(ECO2_SRC)/rtl/%,$(RTL))

.PHONY: eco2-sources eco2-synth

# copies of the RTL and the bench with the ECO's patches applied
eco2-sources: $(ECO2_SRC)/applied

$(ECO2_SRC)/applied: $(RTL) tb/ufd_model.sv tb/maladeta_tb.sv $(ECO2_PATCHES)
	rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC)/rtl $(ECO2_SRC)/tb
	cp $(RTL) $(ECO2_SRC)/rtl/
	cp tb/ufd_model.sv tb/maladeta_tb.sv $(ECO2_SRC)/tb/
	$(foreach patch,$(ECO2_PATCHES),patch -d $(ECO2_SRC) -p1 --no-backup-if-mismatch < $(patch);)
	touch $@

# synthesis of the patched RTL, with the base's script and settings; it is
# the netlist that the ECO's equivalence takes as the new design
ECO2_SYNTH := $(ECO2)/synth
ECO2_NETLIST := $(ECO2_SYNTH)/$(TOP).v

eco2-synth: $(ECO2_NETLIST)

$(ECO2_NETLIST): $(ECO2_SRC)/applied $(SYNTH_SCRIPT) constraints/func.sdc
	rm -rf $(ECO2_SYNTH) && mkdir -p $(ECO2_SYNTH)
	SYNTH_DIR=$(ECO2_SYNTH) PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) SRAM_MACROS="$(SRAM_MACROS)" \
	THREADS=$(THREADS) SYNTH_TOP=$(TOP) SYNTH_FILES="$(ECO2_RTL)" SYNTH_CORE=$(CORE) SYNTH_CORE_INSTANCE=$(CORE_INSTANCE) SYNTH_UNITS="$(UNITS)" \
	SYNTH_CORE_PARAMS="RUN_TABLE_ENTRIES=$(SIZED_ENTRIES)" SYNTH_SDC=constraints/func.sdc \
	$(SYNTH) > $(ECO2_SYNTH)/synth.log 2>&1 || { tail -20 $(ECO2_SYNTH)/synth.log; exit 1; }
	test -s $@

# the change on the routed database of release 2.0, in its own variant
ECO2_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/$(TOP)/eco2
ECO2_START := $(ECO_RESULTS)/5_route.odb
ECO2_RUN = $(FLOW) FLOW_VARIANT=eco2 RUN_SCRIPT=$(CURDIR)/flow/eco2.tcl EXTRACT_TCL=$(PNR_EXTRACT_TCL)

.PHONY: eco2-layout eco2-time eco2-gds
eco2-layout: $(ECO2_RESULTS)/5_route.odb

$(ECO2)/stamps/layout: $(ECO2_START) flow/eco2.tcl $(PNR_EXTRACT_TCL) constraints/func.sdc FORCE
	$(call stamp,$(PNR_VERSION) $(THREADS))

$(ECO2_RESULTS)/5_route.odb: $(ECO2)/stamps/layout
	rm -rf $(ECO2_RESULTS) && mkdir -p $(ECO2_RESULTS)
	$(ECO2_RUN) ECO_STEP=rewire ECO_CORNER=fast ECO_SDC=$(CURDIR)/constraints/func.sdc \
	  ECO_INPUT=$(ECO2_START) ECO_OUTPUT=$@ RUN_LOG_NAME_STEM=5_2_eco2_route run

# the changed paths on the router's extraction, hold at the fast corner and
# setup at the slow one, in each mode
eco2-time: $(ECO2_RESULTS)/5_route.odb
	$(foreach mode,func shift,$(foreach corner,fast slow,\
	  $(ECO2_RUN) ECO_STEP=time ECO_CORNER=$(corner) ECO_SDC=$(CURDIR)/constraints/$(mode).sdc \
	    ECO_INPUT=$< RUN_LOG_NAME_STEM=5_3_eco2_time_$(mode)_$(corner) run;))

# Slack at every port in the same timing session, each mode at each corner,
# on release 2.0's routed database unless PORT_TIMING_DB names another. It
# fails if a port misses. The database is not a prerequisite, so that a
# clone can time another build's.
PORT_TIMING_DB ?= $(ECO_RESULTS)/5_route.odb
PORT_TIMING_SDC ?= constraints
PORT_TIMING ?= $(ECO2)/ports

.PHONY: port-timing port-timing-bad
port-timing: scripts/port_slack.py
	test -s $(PORT_TIMING_DB)
	rm -rf $(PORT_TIMING) && mkdir -p $(PORT_TIMING)
	$(foreach mode,func shift,$(foreach corner,slow fast,\
	  $(ECO2_RUN) ECO_STEP=time ECO_CORNER=$(corner) ECO_SDC=$(abspath $(PORT_TIMING_SDC))/$(mode).sdc \
	    ECO_INPUT=$(abspath $(PORT_TIMING_DB)) RUN_LOG_NAME_STEM=5_9_ports_$(mode)_$(corner) run > $(PORT_TIMING)/$(mode)_$(corner).log;))
	scripts/port_slack.py $(PORT_TIMING) | tee $(PORT_TIMING)/port_slack.txt

# tdo's budget outside the chip 2.5 ns longer than the layout can give must
# fail
port-timing-bad:
	rm -rf $(ECO2)/ports_bad && mkdir -p $(ECO2)/ports_bad/sdc
	cp constraints/shift.sdc $(ECO2)/ports_bad/sdc/
	sed 's/-max 40.0 \[get_ports tdo\]/-max 42.5 [get_ports tdo]/' constraints/func.sdc > $(ECO2)/ports_bad/sdc/func.sdc
	test "$$(diff constraints/func.sdc $(ECO2)/ports_bad/sdc/func.sdc | grep -c '^>')" = 1
	if $(MAKE) --no-print-directory port-timing PORT_TIMING_SDC=$(ECO2)/ports_bad/sdc PORT_TIMING=$(ECO2)/ports_bad/run; then \
	  echo "the port timing passed with tdo's budget 2.5 ns over"; exit 1; fi
	grep -q '^FAIL port slack: tdo func slow setup' $(ECO2)/ports_bad/run/port_slack.txt
	@echo "the port timing failed on tdo with its budget 2.5 ns over, as it must"

# final stages, seal ring and fill, and the database for the open tools
ECO2_FINAL := $(ECO2)/final

eco2-gds: $(ECO2_FINAL)/$(TOP).gds $(ECO2_FINAL)/$(TOP).odb

$(ECO2)/stamps/gds: $(ECO2_RESULTS)/5_route.odb $(FINAL)/$(TOP).gds flow/config.mk flow/fill_activ.py flow/fill_metal_eco.py FORCE
	$(call stamp,$(PNR_VERSION) $(THREADS))

# release 2.0's metal fill, with tiles taken out and added only round the
# routing that changed
eco2_metal_fill = klayout -zz -r flow/fill_metal_eco.py -rd input=$(1) -rd reference=$(FINAL)/$(TOP).gds -rd output=$(2)

$(ECO2_FINAL)/$(TOP).gds: $(ECO2)/stamps/gds
	$(call final_gds,$(ECO2_RESULTS),eco2,$(ECO2_FINAL),eco2_metal_fill)

$(ECO2_FINAL)/$(TOP).odb: $(ECO2_FINAL)/$(TOP).gds flow/final_odb.tcl
	FINAL_DEF=$(ECO2_FINAL)/$(TOP).def FINAL_ODB=$@ PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) SRAM_MACROS="$(SRAM_MACROS)" \
	openroad -exit -no_splash flow/final_odb.tcl 2>&1 | tee $(ECO2_FINAL)/final_odb.log

# the ECO's sign-off, then the project's checks on its layout and the
# comparison of its GDS with release 2.0's; all run, and the target fails
# if any failed
ECO2_SIGNOFF_OUT := build/signoff/$(TOP)_eco2
ECO2_CHECKS = SIGNOFF_OUT=$(ECO2_SIGNOFF_OUT) SIGNOFF_REPORT=$(ECO2_SIGNOFF_OUT)/report.json \
  CLOCK_SPEF_DIR=$(ECO2_SIGNOFF_OUT)/parasitics CHECK_FINAL=$(ECO2_FINAL) LAYOUT_DEF=$(ECO2_FINAL)/$(TOP).def \
  LAYOUT_NETLIST=$(ECO2_FINAL)/$(TOP).v SCRIPTS_OUT=build/scripts_eco2 CHECK_RTL="$(ECO2_RTL)" CHECK_SIZED=$(ECO2_SYNTH)/sized.sv

.PHONY: eco2-signoff eco2-checks eco2-handoff
eco2-signoff: eco2-gds eco2-synth
	@status=0; \
	signoff run signoff/$(TOP)_eco2.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(ECO2_SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory eco2-checks || status=1; \
	exit $$status

eco2-checks:
	@status=0; \
	$(MAKE) --no-print-directory eco2-base-match || status=1; \
	$(MAKE) --no-print-directory project-checks $(ECO2_CHECKS) || status=1; \
	$(MAKE) --no-print-directory gds-compare GDS_NEW=$(ECO2_FINAL)/$(TOP).gds SCRIPTS_OUT=build/scripts_eco2 || status=1; \
	exit $$status

# hand-off views of the ECO's layout
eco2-handoff:
	$(MAKE) --no-print-directory handoff $(ECO2_CHECKS) HANDOFF=build/handoff_eco2

# Release 2.0's final DEF and netlist as run 55 built them. The ECO is made
# on the database that make rebuilds, so that rebuild must equal the release
# whose base layers went out; run 55's files were digested by
# make eco2-base-digest.
ECO2_BASE_DIGEST := eco/release_2_0.sha256

.PHONY: eco2-base-match eco2-base-digest eco2-base-match-bad
eco2-base-match: $(FINAL)/$(TOP).def
	sha256sum --check --strict $(ECO2_BASE_DIGEST)
	@echo "PASS release 2.0 rebuilt: the final DEF and netlist equal run 55's"

eco2-base-digest: $(FINAL)/$(TOP).def
	{ echo "# release 2.0, run 55: sha256 of the final DEF and netlist (make eco2-base-digest)"; \
	  sha256sum $(FINAL)/$(TOP).def $(FINAL)/$(TOP).v; } > $(ECO2_BASE_DIGEST)

# a DEF with one cell moved by a site must not match
eco2-base-match-bad: $(FINAL)/$(TOP).def
	rm -rf $(ECO2)/base_bad && mkdir -p $(ECO2)/base_bad/$(FINAL)
	cp $(FINAL)/$(TOP).v $(ECO2)/base_bad/$(FINAL)/
	awk '!moved && $$1 == "-" && $$3 == "sg13g2_nand2_1" && $$5 == "PLACED" { $$7 += 480; moved = 1 } { print }' \
	  $(FINAL)/$(TOP).def > $(ECO2)/base_bad/$(FINAL)/$(TOP).def
	test "$$(diff $(FINAL)/$(TOP).def $(ECO2)/base_bad/$(FINAL)/$(TOP).def | grep -c '^>')" = 1
	if (cd $(ECO2)/base_bad && sha256sum --check --strict $(CURDIR)/$(ECO2_BASE_DIGEST)); then \
	  echo "the release 2.0 match passed a DEF with a cell moved"; exit 1; fi
	@echo "the release 2.0 match failed on a DEF with one cell moved by a site, as it must"

# pictures of the ECO's layout, whole and round the spares in use with the
# nets that they take and drive
.PHONY: eco2-image
eco2-image: $(ECO2_FINAL)/$(TOP).def flow/image.tcl flow/eco2_image.tcl
	PLACED_DEF=$< IMAGE=$(ECO2_FINAL)/layout.png PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) SRAM_MACROS="$(SRAM_MACROS)" \
	QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/image.tcl
	LAYOUT_DEF=$< IMAGE=$(CURDIR)/$(ECO2_FINAL)/area.png PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) SRAM_MACROS="$(SRAM_MACROS)" \
	QT_QPA_PLATFORM=offscreen openroad -gui -no_splash flow/eco2_image.tcl
	test -s $(ECO2_FINAL)/area.png
	convert $(ECO2_FINAL)/layout.png -resize 480x -colors 32 PNG8:runs/eco2.png
	convert $(ECO2_FINAL)/area.png -resize 480x -colors 64 PNG8:runs/eco2_area.png
