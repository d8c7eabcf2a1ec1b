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

# The layout is repaired at the fast grade's periods, which bound the
# standard grade's, and signed off at both.
FLOW_GRADE := fast

# A stamp is rewritten only when the hash of its inputs and settings changes,
# so each stage reruns on a change of content and never on a date alone.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

.PHONY: all synth floorplan place cts route eco gds layout equivalence early check-floorplan check-floorplan-bad image ci clean FORCE
all: place

# synthesis, at the size that the flow settings give or at another for a count
SYNTH_OUT := $(BUILD)/synth$(if $(filter-out $(SIZED_ENTRIES),$(RUN_TABLE_ENTRIES)),_$(RUN_TABLE_ENTRIES))
NETLIST := $(SYNTH_OUT)/$(TOP).v

synth: $(NETLIST) $(SYNTH_OUT)/units.txt

$(STAMPS)/$(notdir $(SYNTH_OUT)): $(RTL) $(SYNTH_SCRIPT) constraints/func.sdc FORCE
	$(call stamp,$(SYNTH_VERSION) $(THREADS) $(UNITS) $(RUN_TABLE_ENTRIES) $(FLOW_GRADE))

$(NETLIST): $(STAMPS)/$(notdir $(SYNTH_OUT))
	rm -rf $(SYNTH_OUT) && mkdir -p $(SYNTH_OUT)
	SYNTH_DIR=$(SYNTH_OUT) PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) SRAM_MACROS="$(SRAM_MACROS)" \
	THREADS=$(THREADS) SYNTH_TOP=$(TOP) SYNTH_FILES="$(RTL)" SYNTH_CORE=$(CORE) SYNTH_CORE_INSTANCE=$(CORE_INSTANCE) SYNTH_UNITS="$(UNITS)" \
	SYNTH_CORE_PARAMS="RUN_TABLE_ENTRIES=$(RUN_TABLE_ENTRIES)" SYNTH_SDC=constraints/func.sdc GRADE=$(FLOW_GRADE) \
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
DIE_HEIGHT := $(shell sed -n 's/^DIE_HEIGHT ?= *//p' flow/config.mk)
FLOW = GRADE=$(FLOW_GRADE) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(FLOW_WORK) PROJECT_DIR=$(CURDIR) SYNTH_NETLIST=$(CURDIR)/$(NETLIST) \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) CORE_WIDTH=$(CORE_WIDTH)
# the router's layer settings are kept in the floorplan's database, and
# placement reads them
FLOORPLAN_SCRIPTS := flow/config.mk flow/pad_list.tcl flow/pads.tcl flow/macros.tcl flow/rows.tcl flow/spares.tcl flow/intervals.tcl flow/pdn.tcl flow/scan_swap.tcl flow/tracks.tcl \
  flow/fastroute.tcl

floorplan: $(RESULTS)/2_floorplan.odb

$(STAMPS)/floorplan: $(NETLIST) $(FLOORPLAN_SCRIPTS) constraints/func.sdc FORCE
	$(call stamp,$(PNR_VERSION) $(THREADS) $(CORE_WIDTH) $(FLOW_GRADE))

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
	PLACED_DB=$< REPORT=$@ LIB_FILES="$(SLOW_LIBS)" SDC_FILE=constraints/func.sdc GRADE=$(FLOW_GRADE) PLATFORM_DIR=$(PLATFORM_DIR) \
	$(PNR_EXE) -exit flow/report_timing.tcl 2>&1 | tee $(PLACED)/timing.log

# clock tree from the trunk, levelling and repair after it
cts: $(RESULTS)/4_cts.odb $(BUILD)/cts/$(TOP).def $(BUILD)/cts/clock_slow.rpt $(BUILD)/cts/clock_fast.rpt

$(STAMPS)/cts: $(RESULTS)/3_3_place_gp.odb flow/config.mk flow/cts.tcl flow/post_cts.tcl flow/scan_order.tcl constraints/func.sdc FORCE
	$(call stamp,$(PNR_VERSION) $(THREADS))

$(RESULTS)/4_cts.odb: $(STAMPS)/cts
	rm -f $(RESULTS)/3_4_* $(RESULTS)/3_5_* $(RESULTS)/3_place.* $(RESULTS)/4_*
	$(FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-4_1_cts do-4_cts

# DEF and netlist of a stage for the open tools
$(BUILD)/cts/$(TOP).def: $(RESULTS)/4_cts.odb flow/export.tcl
$(BUILD)/route/$(TOP).def: $(RESULTS)/5_route.odb flow/export.tcl
$(BUILD)/cts/$(TOP).def $(BUILD)/route/$(TOP).def:
	mkdir -p $(@D)
	PLACED_DB=$< PLACED_DEF=$@ PLACED_NETLIST=$(@:.def=.v) $(PNR_EXE) -exit flow/export.tcl 2>&1 | tee $(@D)/export.log

# insertion and skew by sink type, one corner at a time
$(BUILD)/cts/clock_%.rpt: $(RESULTS)/4_cts.odb flow/clock_report.tcl constraints/func.sdc
	mkdir -p $(@D)
	LAYOUT_DB=$< REPORT=$@ CORNER=$* LIB_FILES="$(call corner_libs,$*)" SDC_FILE=constraints/func.sdc GRADE=$(FLOW_GRADE) PLATFORM_DIR=$(PLATFORM_DIR) \
	$(PNR_EXE) -exit flow/clock_report.tcl 2>&1 | tee $(@:.rpt=.log)
	cat $@

corner_libs = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(CORNER_$(1)).lib $(PLATFORM_DIR)/lib/sg13g2_io_$(IO_CORNER_$(1)).lib \
  $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_$(SRAM_CORNER_$(1)).lib)
CORNER_slow := slow_1p08V_125C
CORNER_fast := fast_1p32V_m40C
IO_CORNER_slow := slow_1p08V_3p0V_125C
IO_CORNER_fast := fast_1p32V_3p6V_m40C
SRAM_CORNER_slow := slow_1p08V_125C
SRAM_CORNER_fast := fast_1p32V_m55C

# global and detailed routing with antenna repair and fill cells
route: $(RESULTS)/5_route.odb $(BUILD)/route/$(TOP).def

$(STAMPS)/route: $(RESULTS)/4_cts.odb flow/config.mk flow/fastroute.tcl FORCE
	$(call stamp,$(PNR_VERSION) $(THREADS))

$(RESULTS)/5_route.odb: $(STAMPS)/route
	rm -f $(RESULTS)/5_*
	$(FLOW) do-5_1_grt do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# last repairs on the routed database, in a flow variant of its own
ECO_VARIANT ?= eco
ECO_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/$(TOP)/$(ECO_VARIANT)

eco: $(ECO_RESULTS)/5_route.odb

# Hold in the shift mode first, which pads the tester inputs, then in the
# functional mode. Every round times the fast corner alone on the router's
# extraction and puts sized delay cells ahead of the ends under its margin.
# The margins are the targets, +0.05 ns in the shift mode and 0 in the
# functional mode, plus the gap to sign-off. Run 73's last round read the
# worst shift-mode hold at +0.07 ns, and sign-off at +0.046 ns on a scan
# path into the run table's bus (0.024 ns, against 0.018 in run 52), so the
# shift margin is 0.09. The two mending rounds, after the routes are redone, catch the
# ends that the new cells' wires left under the margins. The port nets are
# read with their pins alone, as sign-off reads them. The tester inputs then
# keep 0.05 ns more, because the extraction here stays at nominal
# capacitance where sign-off takes 0.88 of it at the fast corner, which
# shortens their paths: a session with sign-off's scale read every port
# within 0.046 ns of sign-off at the fast corner (run record Port timing in
# the router's sessions). At the slow corner the same scale moved port setup
# by up to 0.18 ns. The 0.1 ns setup margin of the flow settings covers that
# except at tdo, which reads 0.148 ns better here than at sign-off and keeps
# over 1 ns there; irq reads 0.179 ns worse here, on the safe side.
ECO_RUN = $(FLOW) FLOW_VARIANT=$(ECO_VARIANT) EXTRACT_TCL=$(PNR_EXTRACT_TCL)
ECO = $(ECO_RUN) RUN_SCRIPT=$(CURDIR)/flow/eco.tcl ECO_CORNER=fast
# Before them, the clocks of run 62's three groups of paths are levelled on
# the routed wires at the slow corner (flow/eco_groups.tcl).
ECO_GROUPS = $(ECO_RUN) RUN_SCRIPT=$(CURDIR)/flow/eco_groups.tcl ECO_CORNER=slow
ECO_SHIFT_MARGIN := 0.09
ECO_FUNC_MARGIN := 0.02
ECO_INPUT_MARGIN := 0.05
ECO_PAD_NETS := cleared
export ECO_PAD_NETS

$(STAMPS)/$(ECO_VARIANT): $(RESULTS)/5_route.odb flow/eco.tcl flow/eco_common.tcl flow/eco_groups.tcl flow/groups.tcl flow/routed_rc.tcl flow/port_timing.tcl $(PNR_EXTRACT_TCL) constraints/func.sdc constraints/shift.sdc FORCE
	$(call stamp,$(PNR_VERSION) $(THREADS) $(ECO_SHIFT_MARGIN) $(ECO_FUNC_MARGIN) $(ECO_INPUT_MARGIN) $(ECO_PAD_NETS))

$(ECO_RESULTS)/5_route.odb: $(STAMPS)/$(ECO_VARIANT)
	rm -rf $(ECO_RESULTS) && mkdir -p $(ECO_RESULTS)
	$(ECO_GROUPS) ECO_INPUT=$(RESULTS)/5_route.odb ECO_SDC=$(CURDIR)/constraints/func.sdc \
	  ECO_OUTPUT=$(ECO_RESULTS)/5_3_eco_groups.odb RUN_LOG_NAME_STEM=5_3_eco_groups run
	$(ECO) ECO_STEP=repair ECO_INPUT=$(ECO_RESULTS)/5_3_eco_groups.odb ECO_SDC=$(CURDIR)/constraints/shift.sdc ECO_INPUT_MARGIN=$(ECO_INPUT_MARGIN) \
	  ECO_HOLD_MARGIN=$(ECO_SHIFT_MARGIN) ECO_OUTPUT=$(ECO_RESULTS)/5_4_eco_shift.odb RUN_LOG_NAME_STEM=5_4_eco_shift run
	$(ECO) ECO_STEP=repair ECO_INPUT=$(ECO_RESULTS)/5_4_eco_shift.odb ECO_SDC=$(CURDIR)/constraints/func.sdc \
	  ECO_HOLD_MARGIN=$(ECO_FUNC_MARGIN) ECO_OUTPUT=$(ECO_RESULTS)/5_5_eco_func.odb RUN_LOG_NAME_STEM=5_5_eco_func run
	$(ECO) ECO_STEP=mend ECO_INPUT=$(ECO_RESULTS)/5_5_eco_func.odb ECO_SDC=$(CURDIR)/constraints/shift.sdc \
	  ECO_HOLD_MARGIN=$(ECO_SHIFT_MARGIN) ECO_OUTPUT=$(ECO_RESULTS)/5_6_mend_shift.odb RUN_LOG_NAME_STEM=5_6_mend_shift run
	$(ECO) ECO_STEP=mend ECO_INPUT=$(ECO_RESULTS)/5_6_mend_shift.odb ECO_SDC=$(CURDIR)/constraints/func.sdc \
	  ECO_HOLD_MARGIN=$(ECO_FUNC_MARGIN) ECO_OUTPUT=$@ RUN_LOG_NAME_STEM=5_7_mend_func run

# final report, GDS merge, then seal ring and metal fill in the top cell
FINAL := $(BUILD)/final

gds: $(FINAL)/$(TOP).gds $(FINAL)/$(TOP).odb

# the final database for the open tools, which read no database of the router
$(FINAL)/$(TOP).odb: $(FINAL)/$(TOP).gds flow/final_odb.tcl
	FINAL_DEF=$(FINAL)/$(TOP).def FINAL_ODB=$@ PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) SRAM_MACROS="$(SRAM_MACROS)" \
	openroad -exit -no_splash flow/final_odb.tcl 2>&1 | tee $(FINAL)/final_odb.log

$(STAMPS)/gds: $(ECO_RESULTS)/5_route.odb flow/config.mk flow/fill_activ.py flow/fill_metal.py FORCE
	$(call stamp,$(PNR_VERSION) $(THREADS))

KLAYOUT_SCRIPTS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
KLAYOUT_KIT := PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz

metal_fill = klayout -zz -r flow/fill_metal.py -rd input=$(1) -rd output=$(2)

# the flow's final stages of a variant, then seal ring and fills in KLayout,
# the metal fill by the command that the fourth argument names
define final_gds
	rm -f $(1)/6_* && mkdir -p $(3)
	$(FLOW) FLOW_VARIANT=$(2) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	cp $(1)/6_final.def $(3)/$(TOP).def
	cp $(1)/6_final.v $(3)/$(TOP).v
	@# the seal ring's cell takes the die's height as its width
	$(KLAYOUT_KIT) -r $(KLAYOUT_SCRIPTS)/sealring.py -rd input=$(1)/6_final.gds \
	  -rd width=$(DIE_HEIGHT) -rd height=$(shell echo "$(CORE_WIDTH) + 720" | bc) -rd output=$(3)/sealed.gds 2>&1 | tee $(3)/sealring.log
	klayout -zz -r flow/fill_activ.py -rd input=$(3)/sealed.gds -rd output=$(3)/activ.gds 2>&1 | tee $(3)/fill_activ.log
	test -s $(3)/activ.gds
	$(call $(or $(4),metal_fill),$(3)/activ.gds,$(3)/metal.gds) 2>&1 | tee $(3)/fill_metal.log
	test -s $(3)/metal.gds
	$(KLAYOUT_KIT) -r $(KLAYOUT_SCRIPTS)/filler.py -rd no_activ -rd no_metal -rd output_file=$(3)/filled.gds $(3)/metal.gds 2>&1 | tee $(3)/filler.log
	test -s $(3)/filled.gds
	mv $(3)/filled.gds $(3)/$(TOP).gds
	rm $(3)/activ.gds $(3)/metal.gds
endef

$(FINAL)/$(TOP).gds: $(STAMPS)/gds
	$(call final_gds,$(ECO_RESULTS),eco,$(FINAL))

layout: cts route eco gds

# every stage, then for each grade the whole sign-off on the final layout
# and the project's checks, then the ring DRC of the GDS; all run, and the
# target fails if any failed
SIGNOFF_OUT := build/signoff/$(TOP)
SIGNOFF_FAST_OUT := build/signoff/$(TOP)_fast
SIGNOFF_FLAGS ?=
# the sign-off's jobs, apart from the layout's pinned thread count
SIGNOFF_THREADS ?= $(THREADS)
FAST_CHECKS = GRADE=fast $(MAKE) --no-print-directory project-checks SIGNOFF_OUT=$(SIGNOFF_FAST_OUT) \
  SIGNOFF_REPORT=$(SIGNOFF_FAST_OUT)/report.json CLOCK_SPEF_DIR=$(SIGNOFF_FAST_OUT)/parasitics SCRIPTS_OUT=build/scripts_fast

.PHONY: signoff signoff-standard signoff-fast final-image
signoff: layout
	@status=0; \
	$(MAKE) --no-print-directory signoff-standard || status=1; \
	$(MAKE) --no-print-directory signoff-fast || status=1; \
	$(MAKE) --no-print-directory ring-drc || status=1; \
	exit $$status

signoff-standard:
	@status=0; \
	signoff run signoff/$(TOP).toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory project-checks SIGNOFF_REPORT=$(SIGNOFF_OUT)/report.json CLOCK_SPEF_DIR=$(SIGNOFF_OUT)/parasitics || status=1; \
	exit $$status

signoff-fast:
	@status=0; \
	signoff run signoff/$(TOP)_fast.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_FAST_OUT) || status=1; \
	$(FAST_CHECKS) || status=1; \
	exit $$status

# picture of the final layout
FINAL_IMAGE ?= runs/final.png

final-image: $(FINAL)/$(TOP).def flow/image.tcl
	PLACED_DEF=$< IMAGE=$(FINAL)/layout.png PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) SRAM_MACROS="$(SRAM_MACROS)" \
	QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/image.tcl
	convert $(FINAL)/layout.png -resize 480x -colors 32 PNG8:$(FINAL_IMAGE)

# the clock wires of the final layout
CLOCK_IMAGE ?= runs/clock_final.png

.PHONY: clock-image
clock-image: $(FINAL)/$(TOP).def flow/image.tcl
	PLACED_DEF=$< IMAGE=$(FINAL)/clock.png CLOCK_ONLY=1 PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) SRAM_MACROS="$(SRAM_MACROS)" \
	QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/image.tcl
	convert $(FINAL)/clock.png -resize 480x -colors 32 PNG8:$(CLOCK_IMAGE)

# the spare islands on the final layout, all of them and one close up
SPARE_ISLAND ?= spare_10

.PHONY: spares-image
spares-image: $(FINAL)/$(TOP).def flow/spares_image.tcl
	LAYOUT_DEF=$< IMAGE=$(CURDIR)/$(FINAL)/spares.png ISLAND_IMAGE=$(CURDIR)/$(FINAL)/island.png SPARE_ISLAND=$(SPARE_ISLAND) PLATFORM_DIR=$(PLATFORM_DIR) \
	SRAM_DIR=$(SRAM_DIR) SRAM_MACROS="$(SRAM_MACROS)" QT_QPA_PLATFORM=offscreen openroad -gui -no_splash flow/spares_image.tcl
	test -s $(FINAL)/spares.png && test -s $(FINAL)/island.png
	convert $(FINAL)/spares.png -resize 480x -colors 32 PNG8:runs/spares.png
	convert $(FINAL)/island.png -resize 480x -colors 64 PNG8:runs/spares_island.png

# hand-off views of the final layout and the sign-off's parasitics, each read
# back once by a tool that uses it
HANDOFF ?= build/handoff
HANDOFF_RUN ?=
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_CLOCK_LOGS ?= $(wildcard $(SCRIPTS_OUT)/clock_$(TOP)_*.log)
HANDOFF_IO_slow_1p08V_125C := slow_1p08V_3p0V_125C
HANDOFF_IO_typ_1p20V_25C := typ_1p2V_3p3V_25C
HANDOFF_IO_fast_1p32V_m40C := fast_1p32V_3p6V_m40C
HANDOFF_SRAM_slow_1p08V_125C := slow_1p08V_125C
HANDOFF_SRAM_typ_1p20V_25C := typ_1p20V_25C
HANDOFF_SRAM_fast_1p32V_m40C := fast_1p32V_m55C
HANDOFF_TIMING = sta -no_splash -threads $(THREADS) -exit scripts/handoff_timing.tcl

# the sign-off's libraries of a corner, with the kit's I/O views
handoff_libs = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(1).lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_$(HANDOFF_IO_$(1)).lib \
  $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_$(HANDOFF_SRAM_$(1)).lib)

# a tool run with its log in the read-back folder, whose end shows on a failure
handoff_log = > $(HANDOFF)/readback/$(1).log 2>&1 || { tail -20 $(HANDOFF)/readback/$(1).log; exit 1; }

.PHONY: handoff handoff-bad
handoff:
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/readback $(HANDOFF)/work
	cp $(CHECK_FINAL)/$(TOP).gds doc/pads.rst $(HANDOFF_CLOCK_LOGS) $(HANDOFF)/
	$(foreach mode,$(HANDOFF_MODES),cp constraints/$(mode).sdc $(HANDOFF)/source_$(mode).sdc;)
	$(foreach corner,$(HANDOFF_CORNERS),cp $(SIGNOFF_OUT)/parasitics/$(corner).spef $(HANDOFF)/$(TOP)_$(corner).spef;)
	FINAL_ODB=$(CHECK_FINAL)/$(TOP).odb HANDOFF=$(HANDOFF) \
	  openroad -no_splash -threads $(THREADS) -exit scripts/handoff_layout.tcl $(call handoff_log,layout)
	$(foreach mode,$(HANDOFF_MODES),\
	  LIB_FILES="$(call handoff_libs,slow_1p08V_125C)" FINAL_ODB=$(CHECK_FINAL)/$(TOP).odb SDC_FILE=constraints/$(mode).sdc \
	  SDC_OUT=$(HANDOFF)/$(TOP)_$(mode).sdc openroad -no_splash -exit scripts/handoff_sdc.tcl $(call handoff_log,sdc_$(mode));)
	@# The model leaves out the drivers, which write_timing_model would count
	@# into every arc, and the forwarded clock, whose arcs it would hang on
	@# out_clk itself. out_clk then gets its arcs from clk, and the hand-off
	@# SDC creates the generated clock on that pin of the model.
	grep -v -e '^set_driving_cell' -e 'out_clk' constraints/func.sdc > $(HANDOFF)/work/func_model.sdc
	$(foreach corner,$(HANDOFF_CORNERS),\
	  LIB_FILES="$(call handoff_libs,$(corner))" FINAL_ODB=$(CHECK_FINAL)/$(TOP).odb SDC_FILE=$(HANDOFF)/work/func_model.sdc \
	  SPEF=$(HANDOFF)/$(TOP)_$(corner).spef LIBRARY=$(TOP)_$(corner) TOP=$(TOP) MODEL=$(HANDOFF)/$(TOP)_$(corner).lib \
	  openroad -no_splash -threads $(THREADS) -exit scripts/handoff_model.tcl $(call handoff_log,model_$(corner));)
	@# read-back: flat slack from the netlist, SPEF and SDC of the hand-off
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	  LIB_FILES="$(call handoff_libs,$(corner))" NETLIST=$(HANDOFF)/$(TOP).v TOP=$(TOP) MODEL= \
	  SDC_FILE=$(HANDOFF)/$(TOP)_$(mode).sdc SPEF=$(HANDOFF)/$(TOP)_$(corner).spef \
	  PORT_SLACK=$(HANDOFF)/readback/ports_$(mode)_$(corner).tsv \
	  $(HANDOFF_TIMING) $(call handoff_log,timing_$(mode)_$(corner));))
	@# The model's constraints are scalars taken at an ideal input edge, so
	@# both sides of the port comparison leave the board drivers out.
	grep -v '^set_driving_cell' $(HANDOFF)/$(TOP)_func.sdc > $(HANDOFF)/work/func_nodrive.sdc
	$(foreach corner,$(HANDOFF_CORNERS),\
	  LIB_FILES="$(call handoff_libs,$(corner))" NETLIST=$(HANDOFF)/$(TOP).v TOP=$(TOP) MODEL= \
	  SDC_FILE=$(HANDOFF)/work/func_nodrive.sdc SPEF=$(HANDOFF)/$(TOP)_$(corner).spef \
	  PORT_SLACK=$(HANDOFF)/readback/ports_flat_$(corner).tsv $(HANDOFF_TIMING) $(call handoff_log,ports_flat_$(corner));\
	  LIB_FILES="$(PLATFORM_DIR)/lib/sg13g2_stdcell_$(corner).lib" NETLIST=$(HANDOFF)/$(TOP).v TOP=$(TOP) \
	  MODEL=$(HANDOFF)/$(TOP)_$(corner).lib SDC_FILE=$(HANDOFF)/work/func_nodrive.sdc SPEF= \
	  PORT_SLACK=$(HANDOFF)/readback/ports_model_$(corner).tsv $(HANDOFF_TIMING) $(call handoff_log,ports_model_$(corner));)
	@# read-back: abstract, supply netlist and GDS
	FINAL_ODB=$(CHECK_FINAL)/$(TOP).odb LEF=$(HANDOFF)/$(TOP).lef TOP=$(TOP) \
	  openroad -no_splash -exit scripts/handoff_lef.tcl $(call handoff_log,lef)
	PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) SRAM_MACROS="$(SRAM_MACROS)" NETLIST=$(HANDOFF)/$(TOP).pg.v TOP=$(TOP) \
	  openroad -no_splash -exit scripts/handoff_netlist.tcl $(call handoff_log,netlist_pg)
	klayout -b -r scripts/handoff_gds.py -rd gds=$(HANDOFF)/$(TOP).gds -rd top=$(TOP) -rd lef=$(HANDOFF)/$(TOP).lef \
	  $(call handoff_log,gds)
	scripts/handoff_compare.py --report $(SIGNOFF_OUT)/report.json --readback $(HANDOFF)/readback \
	  --modes $(HANDOFF_MODES) --corners $(HANDOFF_CORNERS) --pads $(HANDOFF)/pads.csv --pad-list flow/pad_list.tcl \
	  | tee $(HANDOFF)/readback/summary.txt
	scripts/handoff_manifest.py --handoff $(HANDOFF) --final $(CHECK_FINAL) --signoff $(SIGNOFF_OUT) --top $(TOP) --run "$(HANDOFF_RUN)"

handoff-bad:
	if scripts/handoff_compare.py --report tests/cases/handoff_bad/report.json --readback tests/cases/handoff_bad \
	  --modes func --corners slow_1p08V_125C --checks slack; then \
	  echo "the hand-off read-back passed a slack that sign-off did not see"; exit 1; fi
	@echo "the hand-off read-back failed on tests/cases/handoff_bad, as it must"

# placement picture, drawn by the open tools from the DEF
image: runs/placement.png

runs/placement.png: $(PLACED_DEF) flow/image.tcl
	PLACED_DEF=$< IMAGE=$(PLACED)/placement.png PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) SRAM_MACROS="$(SRAM_MACROS)" \
	QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/image.tcl
	convert $(PLACED)/placement.png -resize 480x -colors 32 PNG8:$@

# floorplan and scan targets on the placed design
CHECK = PLACED_DEF=$(PLACED_DEF) PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) SRAM_MACROS="$(SRAM_MACROS)" \
  PAD_LIST=flow/pad_list.tcl SYNTH_UNITS=$(SYNTH_OUT)/units.txt openroad -exit -no_splash flow/check_floorplan.tcl
check_on = $(subst PLACED_DEF=$(PLACED_DEF),PLACED_DEF=$(1),$(CHECK))

check-floorplan: $(PLACED_DEF) $(SYNTH_OUT)/units.txt
	FLOW_CONFIG=flow/config.mk $(CHECK)

check-floorplan-bad: $(PLACED_DEF) $(SYNTH_OUT)/units.txt
	if FLOW_CONFIG=tests/cases/floorplan_bad.mk $(CHECK); then \
	  echo "the floorplan check passed a bad configuration"; exit 1; fi
	@echo "the floorplan check failed on tests/cases/floorplan_bad.mk, as it must"
	sed -f tests/cases/spares_bad.sed $(PLACED_DEF) > $(PLACED)/spares_bad.def
	if FLOW_CONFIG=tests/cases/spares_bad.mk $(call check_on,$(PLACED)/spares_bad.def) | tee $(PLACED)/spares_bad.log; then \
	  echo "the floorplan check passed bad spare islands"; exit 1; fi
	for verdict in spare-ties spare-fixed spare-grid spare-reach; do \
	  grep -q "^$$verdict *FAIL" $(PLACED)/spares_bad.log || { echo "the floorplan check did not fail $$verdict"; exit 1; }; \
	done
	@echo "the floorplan check failed on tests/cases/spares_bad.mk and spares_bad.sed, as it must"
	tests/cases/spares_eco.py half $(PLACED_DEF) $(PLACED)/spares_half.def
	if FLOW_CONFIG=flow/config.mk $(call check_on,$(PLACED)/spares_half.def) | tee $(PLACED)/spares_half.log; then \
	  echo "the floorplan check passed a spare with an input off its ties and its output open"; exit 1; fi
	grep -q '^spare-ties *FAIL  1 spare cells half connected: spare_37_nor2_1_1 (A on ' $(PLACED)/spares_half.log
	test "$$(grep -c '^[a-z-]* *FAIL ' $(PLACED)/spares_half.log)" = 1
	@echo "the floorplan check failed spare-ties alone on tests/cases/spares_eco.py half, as it must"

# the same check on the final layout, for the spare islands after the
# repair, the tree and the ECO
.PHONY: floorplan-final floorplan-final-bad
floorplan-final: $(SYNTH_OUT)/units.txt
	FLOW_CONFIG=flow/config.mk $(call check_on,$(LAYOUT_DEF))

floorplan-final-bad: check-floorplan-bad

# Two spares of island 37 in use on a copy of the layout: a NOR2 as an
# inverter ahead of a flop and a delay cell ahead of another. The floorplan
# check must pass and list them, and the area checks must count them into
# the function.
SPARES_OUT := $(BUILD)/spares
# function area, spare area and spare cells in a utilization log
area_figures = sed -n 's/.*function \([0-9]*\) um2.*spares \([0-9]*\) um2 in \([0-9]*\) cells.*/\1 \2 \3/p' $(1)

.PHONY: spares-used spares-release
spares-used:
	rm -rf $(SPARES_OUT)/used && mkdir -p $(SPARES_OUT)/used
	tests/cases/spares_eco.py used $(LAYOUT_DEF) $(SPARES_OUT)/used/used.def $(LAYOUT_NETLIST) $(SPARES_OUT)/used/used.v \
	  | tee $(SPARES_OUT)/used/changes.txt
	FLOW_CONFIG=flow/config.mk $(call check_on,$(SPARES_OUT)/used/used.def) | tee $(SPARES_OUT)/used/floorplan.log
	for spare in spare_37_nor2_1_1 spare_37_dlygate4sd3_1_1; do \
	  grep -q "^ *$$spare sg13g2_[a-z0-9_]* drives " $(SPARES_OUT)/used/floorplan.log || { echo "the floorplan check did not list $$spare"; exit 1; }; \
	done
	$(MAKE) --no-print-directory utilization hold-area SCRIPTS_OUT=$(SPARES_OUT)/used
	$(MAKE) --no-print-directory utilization hold-area SCRIPTS_OUT=$(SPARES_OUT)/used LAYOUT_DEF=$(SPARES_OUT)/used/used.def
	$(MAKE) --no-print-directory gating-report SCRIPTS_OUT=$(SPARES_OUT)/used GATING_NETLIST=$(SPARES_OUT)/used/used.v
	scripts/buffer_causes.py $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SPARES_OUT)/used/used.def | tee $(SPARES_OUT)/used/buffer_causes.txt
	@# the spare area loses what the function gains, to the rounding of 1 um2
	@read -r function spare cells <<< "$$($(call area_figures,$(SPARES_OUT)/used/utilization_$(LAYOUT_NAME).log))"; \
	read -r used_function used_spare used_cells <<< "$$($(call area_figures,$(SPARES_OUT)/used/utilization_used.log))"; \
	read -r in_use moved <<< "$$(sed -n "s/^spares in use: \([0-9]*\) .*, \([0-9]*\) um2 in the function's area/\1 \2/p" \
	  $(SPARES_OUT)/used/utilization_used.log)"; \
	echo "function $$function to $$used_function um2, spares $$spare to $$used_spare um2 in $$cells to $$used_cells cells, $$in_use in use with $$moved um2"; \
	test $$((cells - used_cells)) = "$$in_use" && test $$(((used_function - function - moved) ** 2)) -le 1 \
	  && test $$(((spare - used_spare - moved) ** 2)) -le 1
	@echo "the floorplan check passed the spares in use and the area checks moved them into the function"

# The checks on release 2.0's layout must give the figures of the release
# run, whose check logs are in SPARES_REFERENCE; the lines that count the
# spares in use are new. The floorplan check, which has no log there, is
# compared with release 2.0's own script.
RELEASE_2_0 := a075524
SPARES_REFERENCE ?=
# tool messages, the spares in use, and the wording of spare-ties
release_lines = awk '!/^\[/ && !/^spares in use: / && !/^spare-use / && !/^ +spare_/ { if ($$1 == "spare-ties") print $$1, $$2, $$3; else print }' $(1)

spares-release:
	test -d "$(SPARES_REFERENCE)" || { echo "SPARES_REFERENCE must name the folder of the release run's check logs"; exit 1; }
	rm -rf $(SPARES_OUT)/release && mkdir -p $(SPARES_OUT)/release/2_0
	$(MAKE) --no-print-directory clock-report hold-area utilization gating-report SCRIPTS_OUT=$(SPARES_OUT)/release \
	  CLOCK_SPEF_DIR=$(SIGNOFF_OUT)/parasitics
	scripts/buffer_causes.py $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(FINAL)/$(TOP).def \
	  place=$(PLACED_DEF) cts=$(BUILD)/cts/$(TOP).def route=$(BUILD)/route/$(TOP).def > $(SPARES_OUT)/release/buffer_causes.txt
	git archive $(RELEASE_2_0) flow/check_floorplan.tcl flow/intervals.tcl | tar -x -C $(SPARES_OUT)/release/2_0
	$(foreach def,$(PLACED_DEF) $(LAYOUT_DEF),\
	  FLOW_CONFIG=flow/config.mk $(call check_on,$(def)) > $(SPARES_OUT)/release/floorplan_$(notdir $(patsubst %/,%,$(dir $(def)))).log;\
	  FLOW_CONFIG=flow/config.mk $(subst flow/check_floorplan.tcl,$(SPARES_OUT)/release/2_0/flow/check_floorplan.tcl,$(call check_on,$(def))) \
	    > $(SPARES_OUT)/release/2_0/floorplan_$(notdir $(patsubst %/,%,$(dir $(def)))).log;)
	@status=0; for log in $(SPARES_OUT)/release/*.log $(SPARES_OUT)/release/*.txt; do \
	  name=$$(basename $$log); reference=$(SPARES_REFERENCE)/$$name; \
	  [ -f $$reference ] || reference=$(SPARES_OUT)/release/2_0/$$name; \
	  if [ ! -f $$reference ]; then echo "no reference for $$name"; status=1; \
	  elif diff <($(call release_lines,$$reference)) <($(call release_lines,$$log)); then \
	    echo "$$name: $$($(call release_lines,$$log) | grep -c .) lines as in $$reference"; \
	  else echo "$$name differs from $$reference"; status=1; fi; \
	done; exit $$status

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

# the final netlist against the RTL, with the clock tree, hold cells and
# spares in it, as a project check of the sign-off
EQUIV_FINAL_DIR := $(BUILD)/equivalence_final

.PHONY: equivalence-final equivalence-final-bad
equivalence-final:
	rm -rf $(EQUIV_FINAL_DIR) && mkdir -p $(EQUIV_FINAL_DIR)/in
	EQUIV_DIR=$(EQUIV_FINAL_DIR) TOP=$(TOP) RTL="$(CHECK_RTL) $(CHECK_SIZED)" LIBS="$(CELL_LIBS)" NETLIST=$(CHECK_FINAL)/$(TOP).v \
	CONFIG=sized THREADS=$(THREADS) JOB_TEMPLATE=$(EQUIV_JOB_TEMPLATE) $(EQUIV) > $(EQUIV_FINAL_DIR)/run.log 2>&1 || \
	  { grep -i 'verdict' $(EQUIV_FINAL_DIR)/run.log; echo "FAIL equivalence of the final netlist (see $(EQUIV_FINAL_DIR)/run.log)"; exit 1; }
	grep -i 'verdict' $(EQUIV_FINAL_DIR)/run.log
	@echo "PASS equivalence of the final netlist with the RTL"

# the checker on the final netlist as changed by tests/cases/equivalence_$(1).sed,
# in a folder of its own with the exit code beside the log
EQUIV_BAD_DIR = $(EQUIV_FINAL_DIR)_$(1)

define equivalence_bad_run
rm -rf $(EQUIV_BAD_DIR) && mkdir -p $(EQUIV_BAD_DIR)/in
sed -f tests/cases/equivalence_$(1).sed $(FINAL)/$(TOP).v > $(EQUIV_BAD_DIR)/netlist.v
! cmp -s $(FINAL)/$(TOP).v $(EQUIV_BAD_DIR)/netlist.v
status=0; EQUIV_DIR=$(EQUIV_BAD_DIR) TOP=$(TOP) RTL="$(RTL) $(SYNTH_OUT)/sized.sv" LIBS="$(CELL_LIBS)" \
NETLIST=$(EQUIV_BAD_DIR)/netlist.v CONFIG=sized THREADS=$(THREADS) JOB_TEMPLATE=$(EQUIV_JOB_TEMPLATE) \
$(EQUIV) > $(EQUIV_BAD_DIR)/run.log 2>&1 || status=$$?; echo $$status > $(EQUIV_BAD_DIR)/exit
endef

# alarm's flop with its data and scan inputs swapped must not pass, and one
# gate of tvg inverted must be disproved with a counterexample. The first
# ends with no answer, so only the second shows that the checker finds a
# fault rather than failing to prove.
equivalence-final-bad:
	$(call equivalence_bad_run,bad)
	grep -i 'verdict' $(call EQUIV_BAD_DIR,bad)/run.log | tail -1
	test "$$(cat $(call EQUIV_BAD_DIR,bad)/exit)" != 0 || \
	  { echo "the equivalence of the final netlist passed tests/cases/equivalence_bad.sed"; exit 1; }
	$(call equivalence_bad_run,bad_gate)
	$(EQUIV_DISPROVED) $$(cat $(call EQUIV_BAD_DIR,bad_gate)/exit) $(call EQUIV_BAD_DIR,bad_gate)/run.log || \
	  { echo "the equivalence of the final netlist did not disprove tests/cases/equivalence_bad_gate.sed"; exit 1; }
	@echo "the equivalence of the final netlist failed on tests/cases/equivalence_bad.sed and disproved tests/cases/equivalence_bad_gate.sed, as it must"

# Every unit that the fast grade's respin leaves as it was, in the
# synthesized netlist of this RTL, against release 2.1's RTL (commit ec4231b,
# with ECO 2 folded in), one unit at a time. The units mended after the
# respin (MENDED_UNITS) differ from release 2.1 on purpose and are left out
# too. The RTL files of the other units and of the core must equal release
# 2.1's.
RELEASE_2_1 := ec4231b
RTL_2_1_DIR := $(BUILD)/release_2_1
EQUIV_RTL_DIR := $(BUILD)/equivalence_rtl
RESPIN_UNITS := run_table history tvg
MENDED_UNITS := sequencer delay_line config_ring
CHANGED_UNITS := $(RESPIN_UNITS) $(MENDED_UNITS)
KEPT_UNITS := $(filter-out $(CHANGED_UNITS),$(UNITS))
KEPT_RTL := $(filter-out $(patsubst %,rtl/%.v,$(CHANGED_UNITS)),$(RTL))

# clocks of a unit, clk where none is listed, and its inputs held
unit_clocks = $(or $(UNIT_CLOCKS_$(1)),clk)
UNIT_CLOCKS_clock_reset := clk afe0_clk_pin afe1_clk_pin tck_pin
UNIT_CLOCKS_afe_rx := afe_clk clk
UNIT_CLOCKS_tap := tck
UNIT_CLOCKS_config_ring := tck clk
UNIT_CONSTANTS_clock_reset := test_mode=0 scan_en=0

# the check of unit $(1) in netlist $(2), in folder $(3)
unit_equivalence = EQUIV_DIR=$(3) UNIT=$(1) NETLIST=$(2) RTL="$(addprefix $(RTL_2_1_DIR)/,$(RTL))" LIBS="$(CELL_LIBS)" \
  CLOCKS="$(call unit_clocks,$(1))" CONSTANTS="$(UNIT_CONSTANTS_$(1))" THREADS=$(THREADS) $(UNIT_EQUIV)

define release_2_1_rtl
rm -rf $(RTL_2_1_DIR) && mkdir -p $(RTL_2_1_DIR)
git archive $(RELEASE_2_1) rtl | tar -x -C $(RTL_2_1_DIR)
endef

.PHONY: rtl-equivalence rtl-equivalence-bad
rtl-equivalence: $(NETLIST)
	$(release_2_1_rtl)
	rm -rf $(EQUIV_RTL_DIR) && mkdir -p $(EQUIV_RTL_DIR)
	$(foreach file,$(KEPT_RTL),cmp $(file) $(RTL_2_1_DIR)/$(file) &&) echo "every RTL file but those of $(CHANGED_UNITS) equals release 2.1's"
	@failed=; \
	$(foreach unit,$(KEPT_UNITS),$(call unit_equivalence,$(unit),$(NETLIST),$(EQUIV_RTL_DIR)/$(unit)) 2>&1 \
	  | tee -a $(EQUIV_RTL_DIR)/run.log || failed="$$failed $(unit)";) \
	if [ -n "$$failed" ]; then echo "FAIL equivalence with release 2.1's RTL:$$failed"; exit 1; fi; \
	echo "PASS equivalence with release 2.1's RTL: $(KEPT_UNITS)"

# out_port with one NAND2 turned into a NOR2 must be disproved with a
# counterexample
EQUIV_RTL_BAD := $(EQUIV_RTL_DIR)_bad

rtl-equivalence-bad: $(NETLIST)
	$(release_2_1_rtl)
	rm -rf $(EQUIV_RTL_BAD) && mkdir -p $(EQUIV_RTL_BAD)
	sed -f tests/cases/rtl_equivalence_bad.sed $(NETLIST) > $(EQUIV_RTL_BAD)/netlist.v
	! cmp -s $(NETLIST) $(EQUIV_RTL_BAD)/netlist.v
	status=0; $(call unit_equivalence,out_port,$(EQUIV_RTL_BAD)/netlist.v,$(EQUIV_RTL_BAD)/check) > $(EQUIV_RTL_BAD)/run.log 2>&1 \
	  || status=$$?; \
	$(EQUIV_DISPROVED) $$status $(EQUIV_RTL_BAD)/check/out_port/run.log || \
	  { echo "the equivalence with release 2.1's RTL did not disprove tests/cases/rtl_equivalence_bad.sed"; exit 1; }
	@echo "the equivalence with release 2.1's RTL disproved tests/cases/rtl_equivalence_bad.sed, as it must"

# Each landing: the sign-off's quick checks of each grade, the extra
# benches in the simulator at both grades, and the flow through global
# placement with its equivalence, early sign-off and floorplan check. Most
# of a sign-off bench build is one compile on one core, of the locked
# bench's initial block, about 18 minutes; each extra bench that wraps the
# locked bench is another such build. The bench check builds the main bench
# alone, while the coverage and mutant checks build every bench, twice over
# in all, and took 38 and 37 minutes in CI's run of 6d20246 with twelve such
# builds side by side. They run in make signoff, not here; the extra
# benches' runs, which they also hold, run here in the simulator.
.PHONY: ci-bench ci-fast ci-extra ci-flow
ci:
	$(MAKE) --no-print-directory -j 4 --output-sync=target ci-bench ci-fast ci-extra ci-flow

ci-bench:
	signoff run signoff/$(TOP).toml -j $(THREADS) --only lock,design,bench --out $(BUILD)/signoff-ci

ci-fast:
	signoff run signoff/$(TOP)_fast.toml -j $(THREADS) --only lock,design,bench --out $(BUILD)/signoff-ci-fast

ci-extra:
	$(MAKE) --no-print-directory -j 1 extra-bench grade-bench grade-bench-bad

ci-flow:
	$(MAKE) --no-print-directory -j 1 place equivalence early check-floorplan check-floorplan-bad

clean:
	rm -rf $(BUILD)

FORCE:

# project checks beside the sign-off command: clock report, hold buffer area,
# utilization, scan shift, four-state reset, signal layers, latency and the
# output bounds, each with its PASS or FAIL lines, and the proofs of the
# mutants that no bench can catch; the port budget table and the split of
# the buffers by cause are reports; every one fails when an input is missing
SCRIPTS_OUT := build/scripts
CHECK_TIMEOUT := 1800

# the latest layout stage that exists, the placed one if none does
LAYOUT_DEF ?= $(lastword $(PLACED_DEF) $(wildcard $(BUILD)/cts/$(TOP).def $(BUILD)/route/$(TOP).def $(BUILD)/final/$(TOP).def))
LAYOUT_NETLIST ?= $(lastword $(PLACED_NETLIST) $(wildcard $(BUILD)/cts/$(TOP).v $(BUILD)/route/$(TOP).v $(BUILD)/final/$(TOP).v))
LAYOUT_SPEF ?=
CLOCK_SDC ?= constraints/func.sdc
CLOCK_SHIFT_SDC ?= constraints/shift.sdc
# the sign-off's parasitics folder, to read its SPEF of each corner in place of
# extracting one at nominal RC
CLOCK_SPEF_DIR ?=
CLOCK_CORNERS := slow typical fast
SIGNOFF_REPORT ?= build/signoff/$(TOP)/report.json

# the final layout, RTL and sized wrapper that the checks take, the base's
# unless an ECO's check run names its own
CHECK_FINAL ?= $(FINAL)
CHECK_RTL ?= $(RTL)
CHECK_SIZED ?= $(SYNTH_OUT)/sized.sv

LAYOUT_NAME = $(basename $(notdir $(LAYOUT_DEF)))
LAYOUT_ENV = LAYOUT_DEF=$(LAYOUT_DEF) PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) SRAM_MACROS="$(SRAM_MACROS)" \
  RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules SPEF=$(LAYOUT_SPEF)

# an OpenROAD check with its log kept and the tool's own messages left out;
# a crash or a time-out prints its own FAIL line
define layout_check
	@mkdir -p $(SCRIPTS_OUT)
	@status=0; $(LAYOUT_ENV) $(2) timeout $(CHECK_TIMEOUT) openroad -exit -no_splash $(1) > $(SCRIPTS_OUT)/$(3).log 2>&1 || status=$$?; \
	  grep -v '^\[' $(SCRIPTS_OUT)/$(3).log || true; \
	  if [ $$status != 0 ] && ! grep -q '^FAIL' $(SCRIPTS_OUT)/$(3).log; then \
	    echo "FAIL $(3): OpenROAD ended with exit $$status (124 is the time-out)"; fi; \
	  exit $$status
endef

.PHONY: buffer-causes buffer-causes-bad clock-report clock-report-bad clock-corner hold-area hold-area-bad utilization utilization-bad \
  scan-shift scan-shift-bad reset-xcheck reset-xcheck-bad signal-layers signal-layers-bad latency latency-bad \
  port-budgets port-budgets-bad output-bounds output-bounds-bad project-checks project-checks-bad

# each corner in an OpenROAD session of its own
clock-report:
	@failed=0; for corner in $(CLOCK_CORNERS); do \
	  $(MAKE) --no-print-directory clock-corner CORNER=$$corner || failed=1; \
	done; exit $$failed

clock-corner:
	$(call layout_check,scripts/clock_report.tcl,CORNER=$(CORNER) SDC_FILE=$(CLOCK_SDC) SHIFT_SDC_FILE=$(CLOCK_SHIFT_SDC) SPEF_DIR=$(CLOCK_SPEF_DIR) \
	  EXTRACTED_SPEF=$(SCRIPTS_OUT)/$(LAYOUT_NAME)_$(CORNER).spef,clock_$(LAYOUT_NAME)_$(CORNER))

# the bad tree must fail insertion and skew at the slow corner, and hold at
# the fast one; the bad taps must fail the SRAM tap check alone, and the
# delay-line tap over two rows the row check alone
CLOCK_BAD := LAYOUT_DEF=tests/cases/clock_bad.def CLOCK_SDC=tests/cases/clock_bad.sdc CLOCK_SHIFT_SDC=tests/cases/clock_bad.sdc \
  LAYOUT_SPEF= CLOCK_SPEF_DIR= SRAM_MACROS=RM_IHPSG13_1P_256x32_c2_bm_bist
SRAM_TAP_BAD := $(CLOCK_BAD) LAYOUT_DEF=tests/cases/sram_tap_bad.def
SRAM_ROW_BAD := $(CLOCK_BAD) LAYOUT_DEF=tests/cases/sram_row_bad.def

clock-report-bad:
	for corner in slow fast; do \
	  if $(MAKE) --no-print-directory clock-corner CORNER=$$corner $(CLOCK_BAD); then \
	    echo "the clock report passed a bad tree at the $$corner corner"; exit 1; fi; \
	done
	grep -q '^FAIL clock report slow: .*failed: insertion, skew' $(SCRIPTS_OUT)/clock_clock_bad_slow.log || \
	  { echo "the clock report failed the bad tree at the slow corner, but not on insertion and skew"; exit 1; }
	grep -q '^FAIL clock report fast: .*failed: .*hold' $(SCRIPTS_OUT)/clock_clock_bad_fast.log || \
	  { echo "the clock report failed the bad tree at the fast corner, but not on hold"; exit 1; }
	if $(MAKE) --no-print-directory clock-corner CORNER=slow $(SRAM_TAP_BAD); then \
	  echo "the clock report passed the bad SRAM taps"; exit 1; fi
	grep -q '^FAIL clock report slow: .*failed: sram-tap$$' $(SCRIPTS_OUT)/clock_sram_tap_bad_slow.log || \
	  { echo "the clock report failed the bad SRAM taps, but not on the SRAM tap check alone"; exit 1; }
	grep -q '^memory .* -0\.[0-9]* *+[0-9.]*$$' $(SCRIPTS_OUT)/clock_sram_tap_bad_slow.log || \
	  { echo "the clock report did not find the early side of memory's tap short"; exit 1; }
	grep -q '^idle .*no capture register found$$' $(SCRIPTS_OUT)/clock_sram_tap_bad_slow.log || \
	  { echo "the clock report did not flag idle, whose outputs reach no register"; exit 1; }
	if $(MAKE) --no-print-directory clock-corner CORNER=slow $(SRAM_ROW_BAD); then \
	  echo "the clock report passed a delay-line tap that serves two rows"; exit 1; fi
	grep -q '^FAIL clock report slow: .*failed: sram-row$$' $(SCRIPTS_OUT)/clock_sram_row_bad_slow.log || \
	  { echo "the clock report failed the tap over two rows, but not on the row check alone"; exit 1; }
	grep -q '^sram_clock .* 2  north (300.0, 418.8), south (110.0, 228.8)$$' $(SCRIPTS_OUT)/clock_sram_row_bad_slow.log || \
	  { echo "the clock report did not list both SRAMs of the bad tap in their rows"; exit 1; }
	@echo "the clock report failed on tests/cases/clock_bad.def, on insertion and skew at the slow corner and on hold at the fast one," \
	  "on tests/cases/sram_tap_bad.def, on the SRAM taps alone, and on tests/cases/sram_row_bad.def, on the delay-line rows alone, as it must"

# clock tree, repair and hold cells of the final layout by cause, the stage
# at which each came in, and the fanout trees' buffers over the least count
# by cause
buffer-causes: $(PLACED_DEF) $(BUILD)/cts/$(TOP).def $(BUILD)/route/$(TOP).def $(CHECK_FINAL)/$(TOP).def
	@mkdir -p $(SCRIPTS_OUT)
	scripts/buffer_causes.py $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(CHECK_FINAL)/$(TOP).def \
	  place=$(PLACED_DEF) cts=$(BUILD)/cts/$(TOP).def route=$(BUILD)/route/$(TOP).def | tee $(SCRIPTS_OUT)/buffer_causes.txt

buffer-causes-bad:
	@mkdir -p $(SCRIPTS_OUT)
	if scripts/buffer_causes.py $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef tests/cases/layers_bad.def; then \
	  echo "the buffer split passed a layout without cells"; exit 1; fi
	if scripts/buffer_causes.py $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef tests/cases/level_unknown.def > $(SCRIPTS_OUT)/buffer_causes_bad.txt; then \
	  echo "the buffer split passed a levelling cell of no known kind"; exit 1; fi
	grep -q '^FAIL buffer causes: levelling cell clock_level_other_2 of no known kind' $(SCRIPTS_OUT)/buffer_causes_bad.txt
	@echo "the buffer split failed on tests/cases/layers_bad.def and tests/cases/level_unknown.def, as it must"

hold-area:
	$(call layout_check,scripts/hold_area.tcl,,hold_area_$(LAYOUT_NAME))

hold-area-bad:
	if $(MAKE) --no-print-directory hold-area LAYOUT_DEF=tests/cases/area_bad.def; then \
	  echo "the hold buffer check passed a bad layout"; exit 1; fi
	@echo "the hold buffer check failed on tests/cases/area_bad.def, as it must"

utilization:
	$(call layout_check,scripts/utilization.tcl,,utilization_$(LAYOUT_NAME))

utilization-bad:
	if $(MAKE) --no-print-directory utilization LAYOUT_DEF=tests/cases/area_bad.def; then \
	  echo "the utilization check passed a bad layout"; exit 1; fi
	@echo "the utilization check failed on tests/cases/area_bad.def, as it must"

# gate-level models
CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
GATE_MODELS := $(SCRIPTS_OUT)/sg13g2_stdcell.v $(CELL_MODELS)/sg13g2_udp.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/verilog/$(macro).v)

# Flop and latch outputs get 0.1 ns in a run-time copy of the cell models.
# Without timing, a flop behind more buffers of the clock tree takes its
# clock a time step late and would shift its neighbour's new value.
$(SCRIPTS_OUT)/sg13g2_stdcell.v: $(CELL_MODELS)/sg13g2_stdcell.v
	mkdir -p $(@D)
	sed -E 's/buf \((Q|Q_N), int_fwire_(IQ|IQN)\);/buf #(0.1) (\1, int_fwire_\2);/' $< > $@.new
	grep -q 'buf #(0.1) (Q, int_fwire_IQ)' $@.new
	mv $@.new $@

scan-shift: $(SCRIPTS_OUT)/sg13g2_stdcell.v
	SIMULATE="$(call GATE_SIM,scan_shift)" scripts/scan_shift.py $(LAYOUT_NETLIST) $(SCRIPTS_OUT)/scan_shift $(GATE_MODELS)

scan-shift-bad: $(SCRIPTS_OUT)/sg13g2_stdcell.v
	if SIMULATE="$(call GATE_SIM,scan_shift)" scripts/scan_shift.py tests/cases/scan_bad.v $(SCRIPTS_OUT)/scan_shift_bad $(GATE_MODELS); then \
	  echo "the scan shift check passed a broken chain"; exit 1; fi
	@echo "the scan shift check failed on tests/cases/scan_bad.v, as it must"

# the netlist and the RTL, both run
reset-xcheck: $(SCRIPTS_OUT)/sg13g2_stdcell.v
	@status=0; \
	SIMULATE="$(call GATE_SIM,reset_xcheck)" scripts/reset_xcheck.py netlist $(SCRIPTS_OUT)/reset_xcheck $(GATE_MODELS) $(LAYOUT_NETLIST) || status=1; \
	SIMULATE="$(call GATE_SIM,reset_xcheck)" scripts/reset_xcheck.py rtl $(SCRIPTS_OUT)/reset_xcheck $(GATE_MODELS) $(CHECK_RTL) || status=1; \
	exit $$status

reset-xcheck-bad: $(SCRIPTS_OUT)/sg13g2_stdcell.v
	if SIMULATE="$(call GATE_SIM,reset_xcheck)" scripts/reset_xcheck.py bad $(SCRIPTS_OUT)/reset_xcheck $(GATE_MODELS) tests/cases/reset_bad.v; then \
	  echo "the reset check passed an output without reset"; exit 1; fi
	@echo "the reset check failed on tests/cases/reset_bad.v, as it must"

# the specification's signal layers, Metal1 to Metal5, on every signal wire
# of the final DEF; the sign-off routing check counts the ports, which are
# the bond pads on TopMetal2, as nets on their layer
signal-layers:
	scripts/signal_layers.py $(LAYOUT_DEF)

signal-layers-bad:
	if scripts/signal_layers.py tests/cases/layers_bad.def; then \
	  echo "the signal layer check passed a wire on TopMetal1"; exit 1; fi
	@echo "the signal layer check failed on tests/cases/layers_bad.def, as it must"

# the launch and capture clocks of run 62's three groups of paths, at the
# slow corner from the sign-off's netlist and parasitics
GROUP_LIMIT := 0.1
group_clocks = LIB_FILES="$(call handoff_libs,slow_1p08V_125C)" NETLIST=$(SIGNOFF_OUT)/layout/final.v TOP=$(TOP) \
  SDC_FILE=constraints/func.sdc SPEF=$(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef REPORT=$(SCRIPTS_OUT)/group_clocks$(1).txt \
  GROUP_LIMIT=$(2) sta -no_splash -threads $(THREADS) -exit scripts/group_clocks.tcl 2>&1 | grep -v '^Warning'

.PHONY: group-clocks group-clocks-bad
group-clocks:
	@mkdir -p $(SCRIPTS_OUT)
	test -s $(SIGNOFF_OUT)/layout/final.v
	$(call group_clocks,,$(GROUP_LIMIT))

group-clocks-bad:
	@mkdir -p $(SCRIPTS_OUT)
	if $(call group_clocks,_bad,0.001) | tee $(SCRIPTS_OUT)/group_clocks_bad.log; then \
	  echo "the group clock check passed branches 1 ps apart"; exit 1; fi
	grep -q '^FAIL group clocks: .* outside 0.001 ns' $(SCRIPTS_OUT)/group_clocks_bad.log
	@echo "the group clock check failed with a limit of 1 ps, as it must"

latency:
	scripts/latency.py $(SIGNOFF_REPORT)

latency-bad:
	if scripts/latency.py tests/cases/latency_bad.json; then \
	  echo "the latency check passed a late A-scan"; exit 1; fi
	@echo "the latency check failed on tests/cases/latency_bad.json, as it must"

# worst slack of each port budget, read from the sign-off's slack rows, as a
# table for the README
port-budgets:
	@mkdir -p $(SCRIPTS_OUT)
	scripts/port_budgets.py $(SIGNOFF_OUT) | tee $(SCRIPTS_OUT)/port_budgets.rst

port-budgets-bad:
	@mkdir -p $(SCRIPTS_OUT)
	if scripts/port_budgets.py tests/cases/port_budgets_bad | tee $(SCRIPTS_OUT)/port_budgets_bad.log; then \
	  echo "the port budget table passed a sign-off without the falling capture of afe1"; exit 1; fi
	grep -q '^FAIL port budgets: no slack row for the setup of .*afe1_data.*falling capture' $(SCRIPTS_OUT)/port_budgets_bad.log
	@echo "the port budget table failed on tests/cases/port_budgets_bad, as it must"

# fire, law and alarm from their registers' clock pins to the pins, shortest
# at the fast corner and longest at the slow one, against the interface's
# bounds at the pins, at the core period of each grade
OUTPUT_BOUNDS_OUT = $(SCRIPTS_OUT)/output_bounds
OUTPUT_BOUNDS_NETLIST = $(SIGNOFF_OUT)/layout/final.v
OUTPUT_BOUNDS_CORNERS := fast_1p32V_m40C slow_1p08V_125C
GRADES := standard fast

output-bounds:
	@rm -rf $(OUTPUT_BOUNDS_OUT) && mkdir -p $(OUTPUT_BOUNDS_OUT)
	@$(foreach grade,$(GRADES),$(foreach corner,$(OUTPUT_BOUNDS_CORNERS),\
	  GRADE=$(grade) CORNER=$(corner) LIB_FILES="$(call handoff_libs,$(corner))" NETLIST=$(OUTPUT_BOUNDS_NETLIST) TOP=$(TOP) \
	  SDC_FILE=constraints/func.sdc SPEF=$(SIGNOFF_OUT)/parasitics/$(corner).spef OUTPUT=$(OUTPUT_BOUNDS_OUT)/$(grade)_$(corner).tsv \
	  sta -no_splash -exit scripts/output_bounds.tcl > $(OUTPUT_BOUNDS_OUT)/$(grade)_$(corner).log 2>&1 || \
	  grep -h '^Error' $(OUTPUT_BOUNDS_OUT)/$(grade)_$(corner).log || true;))
	scripts/output_bounds.py $(OUTPUT_BOUNDS_OUT) | tee $(OUTPUT_BOUNDS_OUT)/summary.txt

# law[1] behind 16 delay cells takes longer than a core period at the slow
# corner, which must fail law-to-fire and the longest path in both grades
output-bounds-bad:
	@mkdir -p $(SCRIPTS_OUT)
	tests/cases/output_chain.py $(OUTPUT_BOUNDS_NETLIST) $(SCRIPTS_OUT)/output_chain.v 'law[1]' 16
	if $(MAKE) --no-print-directory output-bounds OUTPUT_BOUNDS_NETLIST=$(SCRIPTS_OUT)/output_chain.v \
	  OUTPUT_BOUNDS_OUT=$(SCRIPTS_OUT)/output_bounds_bad; then \
	  echo "the output bounds passed law[1] behind a delay chain"; exit 1; fi
	for verdict in law-to-fire output-path; do for grade in $(GRADES); do \
	  grep -q "^FAIL $$verdict $$grade: " $(SCRIPTS_OUT)/output_bounds_bad/summary.txt || \
	    { echo "the output bounds did not fail $$verdict in the $$grade grade"; exit 1; }; \
	done; done
	@echo "the output bounds failed on law[1] behind tests/cases/output_chain.py's delay chain, as they must"

# surviving mutants that no bench can tell from the RTL, proved equal to it
MUTANT_PROOFS := build/mutant_proofs

.PHONY: mutant-proofs mutant-proofs-bad
mutant-proofs:
	tests/mutants/prove.py tests/mutants/mutants.tsv $(MUTANT_PROOFS)

mutant-proofs-bad:
	@mkdir -p $(MUTANT_PROOFS)_bad
	if tests/mutants/prove.py tests/cases/mutants_bad.tsv $(MUTANT_PROOFS)_bad > $(MUTANT_PROOFS)_bad/result.txt; then \
	  cat $(MUTANT_PROOFS)_bad/result.txt; echo "the mutant proofs passed a mutant that changes the outputs"; exit 1; fi
	cat $(MUTANT_PROOFS)_bad/result.txt
	grep -q ' FAIL$$' $(MUTANT_PROOFS)_bad/result.txt
	@echo "the mutant proofs failed on tests/cases/mutants_bad.tsv, as they must"

# every check runs, and the target fails if any failed
PROJECT_CHECKS := clock-report group-clocks hold-area utilization scan-shift reset-xcheck signal-layers latency port-budgets output-bounds buffer-causes \
  mutant-proofs gating-report floorplan-final equivalence-final

project-checks:
	@failed=; for check in $(PROJECT_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "project checks failed:$$failed"; exit 1; fi; \
	echo "project checks pass"

project-checks-bad:
	$(MAKE) --no-print-directory $(addsuffix -bad,$(PROJECT_CHECKS))

# clock gating report and the extra bench's own runs
include scripts/gating.mk
include tests/bench/bench.mk
include tests/bench/grade.mk
include scripts/gds.mk
include eco/eco.mk

# Release 2.0's layout timed at the fast grade by the sign-off's timing
# checks, then every setup end within 0.3 ns of failing at the slow corner,
# grouped by the registers at each side. The sign-off fails on slack while
# the layout is the standard grade's, so only a missing report stops here.
FAST_TIMING_OUT := build/signoff/$(TOP)_fast_timing
FAST_GAP := $(BUILD)/fast_gap

.PHONY: fast-timing fast-gap
fast-timing:
	signoff run signoff/$(TOP)_fast.toml --only timing -j $(THREADS) --out $(FAST_TIMING_OUT) | tee $(BUILD)/fast_timing.log || true
	test -s $(FAST_TIMING_OUT)/report.json
	grep -E '^SIGNOFF (PARTIAL|FAIL) $(TOP)_fast' $(BUILD)/fast_timing.log

fast-gap: scripts/fast_gap.tcl scripts/fast_gap.py
	test -s $(FAST_TIMING_OUT)/layout/final.v
	mkdir -p $(FAST_GAP)
	GRADE=fast LIB_FILES="$(SLOW_LIBS)" NETLIST=$(FAST_TIMING_OUT)/layout/final.v TOP=$(TOP) SDC_FILE=constraints/func.sdc \
	SPEF=$(FAST_TIMING_OUT)/parasitics/slow_1p08V_125C.spef BAND=0.3 REPORT=$(FAST_GAP)/setup.rpt \
	  sta -no_splash -threads $(THREADS) -exit scripts/fast_gap.tcl 2>&1 | grep -v '^Warning' | tee $(FAST_GAP)/sta.log
	grep -q '^sram ' $(FAST_GAP)/sta.log
	scripts/fast_gap.py $(FAST_GAP)/setup.rpt $(FINAL)/$(TOP).def | tee $(FAST_GAP)/groups.txt

# Setup slack of the worst register ends in the router's own timing of the
# final routed database, at the slow corner in the functional mode, against
# sign-off's slack of the same ends from its netlist and parasitics. The
# target fails where an end reads more than GAP_LIMIT worse at sign-off.
SLACK_GAP := $(BUILD)/slack_gap
SLACK_GAP_DB ?= $(ECO_RESULTS)/5_route.odb
SLACK_GAP_SIGNOFF ?= $(SIGNOFF_FAST_OUT)
SLACK_GAP_ENDS := 300
GAP_LIMIT := 0.1

.PHONY: slack-gap slack-gap-bad
slack-gap: flow/slack_gap.tcl flow/routed_rc.tcl flow/port_timing.tcl scripts/slack_gap.tcl scripts/slack_gap.py
	@rm -rf $(SLACK_GAP) && mkdir -p $(SLACK_GAP)
	test -s $(SLACK_GAP_DB)
	test -s $(SLACK_GAP_SIGNOFF)/layout/final.v
	test -s $(SLACK_GAP_SIGNOFF)/parasitics/slow_1p08V_125C.spef
	GRADE=$(FLOW_GRADE) LIB_FILES="$(SLOW_LIBS)" ROUTED_DB=$(SLACK_GAP_DB) SDC_FILE=constraints/func.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules EXTRACT_TCL=$(PNR_EXTRACT_TCL) PORTS_SPEF=$(CURDIR)/$(SLACK_GAP)/ports.spef \
	ENDS=$(SLACK_GAP)/flow.tsv END_COUNT=$(SLACK_GAP_ENDS) \
	  $(PNR_EXE) -threads $(THREADS) -exit flow/slack_gap.tcl > $(SLACK_GAP)/flow.log 2>&1 || { tail -20 $(SLACK_GAP)/flow.log; exit 1; }
	grep -E '^(slack gap|worst slack)' $(SLACK_GAP)/flow.log
	GRADE=$(FLOW_GRADE) LIB_FILES="$(call handoff_libs,slow_1p08V_125C)" NETLIST=$(SLACK_GAP_SIGNOFF)/layout/final.v TOP=$(TOP) \
	SDC_FILE=constraints/func.sdc SPEF=$(SLACK_GAP_SIGNOFF)/parasitics/slow_1p08V_125C.spef ENDS=$(SLACK_GAP)/flow.tsv \
	SLACKS=$(SLACK_GAP)/signoff.tsv sta -no_splash -threads $(THREADS) -exit scripts/slack_gap.tcl > $(SLACK_GAP)/signoff.log 2>&1 || \
	  { tail -20 $(SLACK_GAP)/signoff.log; exit 1; }
	scripts/slack_gap.py $(SLACK_GAP)/flow.tsv $(SLACK_GAP)/signoff.tsv $(GAP_LIMIT) | tee $(SLACK_GAP)/summary.txt

# an end that sign-off did not time and one 2 ps worse there, with a limit
# of 1 ps
slack-gap-bad:
	@mkdir -p $(SLACK_GAP)
	if scripts/slack_gap.py tests/cases/slack_gap_flow.tsv tests/cases/slack_gap_signoff.tsv 0.001 > $(SLACK_GAP)/bad.txt; then \
	  cat $(SLACK_GAP)/bad.txt; echo "the slack gap comparison passed a missing end and a gap over its limit"; exit 1; fi
	cat $(SLACK_GAP)/bad.txt
	grep -q '^FAIL slack gap: no sign-off slack for 1 of ' $(SLACK_GAP)/bad.txt
	grep -q '^FAIL slack gap: 1 ends more than 0.001 ns worse at sign-off' $(SLACK_GAP)/bad.txt
	@echo "the slack gap comparison failed on tests/cases/slack_gap_signoff.tsv, as it must"
