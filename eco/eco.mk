# Tools for a metal-only ECO on a frozen layout, and the port timing that
# the hold repair is judged by. A change is made by flow/eco_metal.tcl from
# the pin list that ECO_CHANGE names, on the routed database that ECO_START
# names, in a flow variant of its own. scripts/gds_compare.py (make
# gds-compare) holds the new GDS to the reference outside Metal1 to Metal5
# and Via1 to Via4, and flow/fill_metal_eco.py refills only round the
# changed routing.
ECO_WORK := build/eco
ECO_START ?= $(ECO_RESULTS)/5_route.odb
ECO_CHANGE ?=
METAL_ECO = $(FLOW) FLOW_VARIANT=$(1) RUN_SCRIPT=$(CURDIR)/flow/eco_metal.tcl EXTRACT_TCL=$(PNR_EXTRACT_TCL)

# the change itself, into a variant named after the change file
METAL_ECO_VARIANT = $(basename $(notdir $(ECO_CHANGE)))

.PHONY: metal-eco
metal-eco:
	test -s "$(ECO_CHANGE)" || { echo "ECO_CHANGE must name the change's pin list"; exit 1; }
	rm -rf $(FLOW_WORK)/results/ihp-sg13g2/$(TOP)/$(METAL_ECO_VARIANT)
	mkdir -p $(FLOW_WORK)/results/ihp-sg13g2/$(TOP)/$(METAL_ECO_VARIANT)
	$(call METAL_ECO,$(METAL_ECO_VARIANT)) ECO_STEP=rewire ECO_CORNER=fast ECO_SDC=$(CURDIR)/constraints/func.sdc \
	  ECO_CHANGE=$(abspath $(ECO_CHANGE)) ECO_INPUT=$(abspath $(ECO_START)) \
	  ECO_OUTPUT=$(FLOW_WORK)/results/ihp-sg13g2/$(TOP)/$(METAL_ECO_VARIANT)/5_route.odb RUN_LOG_NAME_STEM=5_2_eco_route run

# Slack at every port in the same timing session, each mode at each corner,
# on the repaired routed database unless PORT_TIMING_DB names another. It
# fails if a port misses. The database is not a prerequisite, so that a
# clone can time another build's.
PORT_TIMING_DB ?= $(ECO_RESULTS)/5_route.odb
PORT_TIMING_SDC ?= constraints
PORT_TIMING ?= $(ECO_WORK)/ports

.PHONY: port-timing port-timing-bad
port-timing: scripts/port_slack.py
	test -s $(PORT_TIMING_DB)
	rm -rf $(PORT_TIMING) && mkdir -p $(PORT_TIMING)
	$(foreach mode,func shift,$(foreach corner,slow fast,\
	  $(call METAL_ECO,ports) ECO_STEP=time ECO_CORNER=$(corner) ECO_SDC=$(abspath $(PORT_TIMING_SDC))/$(mode).sdc \
	    ECO_INPUT=$(abspath $(PORT_TIMING_DB)) RUN_LOG_NAME_STEM=5_9_ports_$(mode)_$(corner) run > $(PORT_TIMING)/$(mode)_$(corner).log;))
	scripts/port_slack.py $(PORT_TIMING) | tee $(PORT_TIMING)/port_slack.txt

# tdo's budget outside the chip 2.5 ns longer than the layout can give must
# fail
port-timing-bad:
	rm -rf $(ECO_WORK)/ports_bad && mkdir -p $(ECO_WORK)/ports_bad/sdc
	cp constraints/shift.sdc $(ECO_WORK)/ports_bad/sdc/
	sed 's/-max 40.0 \[get_ports tdo\]/-max 42.5 [get_ports tdo]/' constraints/func.sdc > $(ECO_WORK)/ports_bad/sdc/func.sdc
	test "$$(diff constraints/func.sdc $(ECO_WORK)/ports_bad/sdc/func.sdc | grep -c '^>')" = 1
	if $(MAKE) --no-print-directory port-timing PORT_TIMING_SDC=$(ECO_WORK)/ports_bad/sdc PORT_TIMING=$(ECO_WORK)/ports_bad/run; then \
	  echo "the port timing passed with tdo's budget 2.5 ns over"; exit 1; fi
	grep -q '^FAIL port slack: tdo func slow setup' $(ECO_WORK)/ports_bad/run/port_slack.txt
	@echo "the port timing failed on tdo with its budget 2.5 ns over, as it must"

# The final DEF and netlist of a release, whose base layers went out. An ECO
# is made on the database that make rebuilds, so that rebuild must equal the
# release; BASE_DIGEST holds the release run's SHA-256 sums, written by
# make base-digest.
BASE_DIGEST ?= $(ECO_WORK)/base.sha256

.PHONY: base-match base-digest base-match-bad
base-match: $(FINAL)/$(TOP).def
	sha256sum --check --strict $(BASE_DIGEST)
	@echo "PASS base rebuilt: the final DEF and netlist equal $(BASE_DIGEST)"

base-digest: $(FINAL)/$(TOP).def
	@mkdir -p $(dir $(BASE_DIGEST))
	{ echo "# sha256 of the final DEF and netlist (make base-digest)"; \
	  sha256sum $(FINAL)/$(TOP).def $(FINAL)/$(TOP).v; } > $(BASE_DIGEST)

# a DEF with one cell moved by a site must not match
base-match-bad: $(FINAL)/$(TOP).def
	rm -rf $(ECO_WORK)/base_bad && mkdir -p $(ECO_WORK)/base_bad/$(FINAL)
	$(MAKE) --no-print-directory base-digest BASE_DIGEST=$(ECO_WORK)/base_bad/base.sha256
	cp $(FINAL)/$(TOP).v $(ECO_WORK)/base_bad/$(FINAL)/
	awk '!moved && $$1 == "-" && $$3 == "sg13g2_nand2_1" && $$5 == "PLACED" { $$7 += 480; moved = 1 } { print }' \
	  $(FINAL)/$(TOP).def > $(ECO_WORK)/base_bad/$(FINAL)/$(TOP).def
	test "$$(diff $(FINAL)/$(TOP).def $(ECO_WORK)/base_bad/$(FINAL)/$(TOP).def | grep -c '^>')" = 1
	if (cd $(ECO_WORK)/base_bad && sha256sum --check --strict $(CURDIR)/$(ECO_WORK)/base_bad/base.sha256); then \
	  echo "the base match passed a DEF with a cell moved"; exit 1; fi
	@echo "the base match failed on a DEF with one cell moved by a site, as it must"

# pictures of an ECO's final layout, whole and round the spares in use
ECO_FINAL ?= $(FINAL)

.PHONY: eco-image
eco-image: $(ECO_FINAL)/$(TOP).def flow/image.tcl flow/eco_image.tcl
	PLACED_DEF=$< IMAGE=$(ECO_FINAL)/layout.png PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) SRAM_MACROS="$(SRAM_MACROS)" \
	QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/image.tcl
	LAYOUT_DEF=$< IMAGE=$(CURDIR)/$(ECO_FINAL)/area.png PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) SRAM_MACROS="$(SRAM_MACROS)" \
	QT_QPA_PLATFORM=offscreen openroad -gui -no_splash flow/eco_image.tcl
	test -s $(ECO_FINAL)/area.png
