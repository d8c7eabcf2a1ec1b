SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk

TOP := maladeta
BUILD := build/flow
THREADS := 8

RTL := $(sort $(wildcard rtl/*.v))
CORE := ufd_core
CORE_INSTANCE := u_core
UNITS := clock_reset afe_rx delay_line beamformer law_table tvg gate_tracker echo_detector \
  run_table history out_port sequencer tap config_ring
RUN_TABLE_ENTRIES ?= $(shell sed -n 's/^RUN_TABLE_ENTRIES ?= *//p' flow/config.mk)
SIZED_ENTRIES := $(shell sed -n 's/^RUN_TABLE_ENTRIES ?= *//p' flow/config.mk)

PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
CELL_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
SLOW_LIBS := $(CELL_LIBS) $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib

STAMPS := $(BUILD)/stamps

# A stamp is rewritten only when the hash of its inputs and settings changes,
# so each stage reruns on a change of content and never on a date alone.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

.PHONY: all synth floorplan place equivalence early check-floorplan check-floorplan-bad image ci clean FORCE
all: place

# synthesis, at the size that the flow settings give or at another for a count
SYNTH_OUT := $(BUILD)/synth$(if $(filter-out $(SIZED_ENTRIES),$(RUN_TABLE_ENTRIES)),_$(RUN_TABLE_ENTRIES))
NETLIST := $(SYNTH_OUT)/$(TOP).v

synth: $(NETLIST) $(SYNTH_OUT)/units.txt

$(STAMPS)/$(notdir $(SYNTH_OUT)): $(RTL) $(SYNTH_SCRIPT) constraints/func.sdc FORCE
	$(call stamp,$(SYNTH_VERSION) $(THREADS) $(UNITS) $(RUN_TABLE_ENTRIES))

$(NETLIST): $(STAMPS)/$(notdir $(SYNTH_OUT))
	rm -rf $(SYNTH_OUT) && mkdir -p $(SYNTH_OUT)
	SYNTH_DIR=$(SYNTH_OUT) PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) SRAM_MACROS="$(SRAM_MACROS)" \
	THREADS=$(THREADS) SYNTH_TOP=$(TOP) SYNTH_FILES="$(RTL)" SYNTH_CORE=$(CORE) SYNTH_CORE_INSTANCE=$(CORE_INSTANCE) SYNTH_UNITS="$(UNITS)" \
	SYNTH_CORE_PARAMS="RUN_TABLE_ENTRIES=$(RUN_TABLE_ENTRIES)" SYNTH_SDC=constraints/func.sdc \
	/usr/bin/time -f 'synthesis: %e s, %M kB' $(SYNTH) 2>&1 | tee $(SYNTH_OUT)/synth.log

# cells by unit, buffers aside
$(SYNTH_OUT)/units.txt: $(NETLIST) flow/unit_cells.py
	flow/unit_cells.py $(NETLIST) $(CORE) $(SLOW_LIBS) > $@
	cat $@

# layout in OpenROAD-flow-scripts, one stage at a time; each stage saves its
# database and reruns only on a change of its stamp
FLOW_WORK := $(CURDIR)/$(BUILD)/orfs
RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/$(TOP)/base
REPORTS := $(FLOW_WORK)/reports/ihp-sg13g2/$(TOP)/base
LOGS := $(FLOW_WORK)/logs/ihp-sg13g2/$(TOP)/base
CORE_WIDTH ?= $(shell sed -n 's/^CORE_WIDTH ?= *//p' flow/config.mk)
FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(FLOW_WORK) PROJECT_DIR=$(CURDIR) SYNTH_NETLIST=$(CURDIR)/$(NETLIST) \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) CORE_WIDTH=$(CORE_WIDTH)
FLOORPLAN_SCRIPTS := flow/config.mk flow/pad_list.tcl flow/pads.tcl flow/macros.tcl flow/rows.tcl flow/pdn.tcl flow/scan_swap.tcl

floorplan: $(RESULTS)/2_floorplan.odb

$(STAMPS)/floorplan: $(NETLIST) $(FLOORPLAN_SCRIPTS) constraints/func.sdc FORCE
	$(call stamp,$(PNR_VERSION) $(THREADS) $(CORE_WIDTH))

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan
	rm -rf $(RESULTS) $(REPORTS) $(LOGS)
	$(FLOW) do-yosys do-1_synth
	$(FLOW) do-floorplan

PLACED := $(BUILD)/place
PLACED_DEF := $(PLACED)/$(TOP).def
PLACED_NETLIST := $(PLACED)/$(TOP).v

place: $(PLACED_DEF) $(PLACED)/timing.rpt

$(STAMPS)/place: $(RESULTS)/2_floorplan.odb flow/config.mk flow/scan_stitch.tcl flow/place_repair.tcl constraints/func.sdc FORCE
	$(call stamp,$(PNR_VERSION) $(THREADS))

$(RESULTS)/3_3_place_gp.odb: $(STAMPS)/place
	rm -f $(RESULTS)/3_*
	$(FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(PLACED_DEF): $(RESULTS)/3_3_place_gp.odb flow/export.tcl
	mkdir -p $(PLACED)
	PLACED_DB=$< PLACED_DEF=$@ PLACED_NETLIST=$(PLACED_NETLIST) $(PNR_EXE) -exit flow/export.tcl 2>&1 | tee $(PLACED)/export.log

$(PLACED)/timing.rpt: $(RESULTS)/3_3_place_gp.odb flow/report_timing.tcl constraints/func.sdc
	mkdir -p $(PLACED)
	PLACED_DB=$< REPORT=$@ LIB_FILES="$(SLOW_LIBS)" SDC_FILE=constraints/func.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	$(PNR_EXE) -exit flow/report_timing.tcl 2>&1 | tee $(PLACED)/timing.log

# placement picture, drawn by the open tools from the DEF
image: runs/placement.png

runs/placement.png: $(PLACED_DEF) flow/image.tcl
	PLACED_DEF=$< IMAGE=$(PLACED)/placement.png PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) SRAM_MACROS="$(SRAM_MACROS)" \
	QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/image.tcl
	convert $(PLACED)/placement.png -resize 480x -colors 32 PNG8:$@

# floorplan and scan targets on the placed design
CHECK = PLACED_DEF=$(PLACED_DEF) PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) SRAM_MACROS="$(SRAM_MACROS)" \
  PAD_LIST=flow/pad_list.tcl SYNTH_UNITS=$(SYNTH_OUT)/units.txt openroad -exit -no_splash flow/check_floorplan.tcl

check-floorplan: $(PLACED_DEF) $(SYNTH_OUT)/units.txt
	FLOW_CONFIG=flow/config.mk $(CHECK)

check-floorplan-bad: $(PLACED_DEF) $(SYNTH_OUT)/units.txt
	if FLOW_CONFIG=tests/cases/floorplan_bad.mk $(CHECK); then \
	  echo "the floorplan check passed a bad configuration"; exit 1; fi
	@echo "the floorplan check failed on tests/cases/floorplan_bad.mk, as it must"

# constraints and taps before routing
early: $(PLACED_DEF)
	signoff run signoff/$(TOP).toml -j $(THREADS) --early $(PLACED_DEF) --out $(BUILD)/early

# the placed netlist against the RTL
EQUIV_DIR := $(BUILD)/equivalence

equivalence: $(EQUIV_DIR)/pass

$(EQUIV_DIR)/pass: $(PLACED_DEF) $(RTL) $(EQUIV_FILES)
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	EQUIV_DIR=$(EQUIV_DIR) TOP=$(TOP) RTL="$(RTL) $(SYNTH_OUT)/sized.sv" LIBS="$(CELL_LIBS)" NETLIST=$(PLACED_NETLIST) \
	CONFIG=sized THREADS=$(THREADS) JOB_TEMPLATE=$(EQUIV_JOB_TEMPLATE) $(EQUIV) 2>&1 | tee $(EQUIV_DIR)/run.log
	touch $@

# each landing: the sign-off's quick checks, then the flow through global
# placement with its equivalence, early sign-off and floorplan check
ci:
	signoff run signoff/$(TOP).toml -j $(THREADS) --only lock,design,bench
	$(MAKE) place equivalence early check-floorplan check-floorplan-bad

clean:
	rm -rf $(BUILD)

FORCE:
