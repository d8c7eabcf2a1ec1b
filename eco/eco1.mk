# ECO 1: loss-of-coupling alarm with recovery, on release 1.1's routed database
ECO1 := build/eco1
ECO1_SRC := $(ECO1)/src
ECO1_PATCHES := eco/eco1_rtl.patch $(wildcard eco/eco1_tb.patch)
ECO1_RTL := $(patsubst rtl/%,$(ECO1_SRC)/rtl/%,$(RTL))

.PHONY: eco1-sources

# copies of the RTL and the bench with the ECO's patches applied
eco1-sources: $(ECO1_SRC)/applied

$(ECO1_SRC)/applied: $(RTL) tb/ufd_model.sv tb/maladeta_tb.sv $(ECO1_PATCHES)
	rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)/rtl $(ECO1_SRC)/tb
	cp $(RTL) $(ECO1_SRC)/rtl/
	cp tb/ufd_model.sv tb/maladeta_tb.sv $(ECO1_SRC)/tb/
	$(foreach patch,$(ECO1_PATCHES),patch -d $(ECO1_SRC) -p1 --no-backup-if-mismatch < $(patch);)
	touch $@

# synthesis of the patched RTL, with the base's script and settings
ECO1_SYNTH := $(ECO1)/synth
ECO1_NETLIST := $(ECO1_SYNTH)/$(TOP).v

.PHONY: eco1-synth
eco1-synth: $(ECO1_NETLIST)

$(ECO1_NETLIST): $(ECO1_SRC)/applied $(SYNTH_SCRIPT) constraints/func.sdc
	rm -rf $(ECO1_SYNTH) && mkdir -p $(ECO1_SYNTH)
	SYNTH_DIR=$(ECO1_SYNTH) PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) SRAM_MACROS="$(SRAM_MACROS)" \
	THREADS=$(THREADS) SYNTH_TOP=$(TOP) SYNTH_FILES="$(ECO1_RTL)" SYNTH_CORE=$(CORE) SYNTH_CORE_INSTANCE=$(CORE_INSTANCE) SYNTH_UNITS="$(UNITS)" \
	SYNTH_CORE_PARAMS="RUN_TABLE_ENTRIES=$(SIZED_ENTRIES)" SYNTH_SDC=constraints/func.sdc \
	$(SYNTH) > $(ECO1_SYNTH)/synth.log 2>&1 || { tail -20 $(ECO1_SYNTH)/synth.log; exit 1; }
	test -s $@

# registers whose next state the ECO changes or adds, and the neighbour that
# gives the new ones their clock leaf, reset and shift enable
ECO1_REGISTERS := u_core/u_gate_tracker/alarm$$_DFF_PN0_ u_core/u_gate_tracker/recovery_count*
ECO1_REFERENCE := u_core/u_gate_tracker/coupling_count\[0\]$$_DFF_PN0_
ECO1_CONE := $(ECO1)/cone.tcl

$(ECO1_CONE): $(ECO1_NETLIST) flow/eco1_cone.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) SRAM_MACROS="$(SRAM_MACROS)" LIB_FILES="$(SLOW_LIBS)" \
	ECO_NETLIST=$(ECO1_NETLIST) TOP=$(TOP) ECO_REGISTERS='$(ECO1_REGISTERS)' ECO_CONE=$@.new \
	$(PNR_EXE) -exit flow/eco1_cone.tcl > $(ECO1)/cone.log 2>&1 || { tail -20 $(ECO1)/cone.log; exit 1; }
	grep 'FLW-0903' $(ECO1)/cone.log
	mv $@.new $@

# the ECO on the routed database of release 1.1, timed on the sign-off's
# parasitics of that layout
ECO1_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/$(TOP)/eco1
ECO1_START := $(ECO_RESULTS)/6_1_fill.odb
ECO1_SPEF_DIR ?= $(SIGNOFF_OUT)/parasitics
ECO1_HOLD_SHIFT_MARGIN := 0.10
ECO1_HOLD_FUNC_MARGIN := 0.05
ECO1_RUN = $(FLOW) FLOW_VARIANT=eco1 RUN_SCRIPT=$(CURDIR)/flow/eco1.tcl ECO_CONE=$(CURDIR)/$(ECO1_CONE) ECO_WORK=$(CURDIR)/$(ECO1)/work

.PHONY: eco1-layout eco1-gds eco1-signoff eco1-handoff eco1-image
eco1-layout: $(ECO1_RESULTS)/5_route.odb

$(ECO1)/stamps/layout: $(ECO1_START) $(ECO1_CONE) flow/eco1.tcl constraints/func.sdc constraints/shift.sdc \
  $(ECO1_SPEF_DIR)/slow_1p08V_125C.spef $(ECO1_SPEF_DIR)/fast_1p32V_m40C.spef FORCE
	$(call stamp,$(PNR_VERSION) $(THREADS) $(ECO1_REFERENCE) $(ECO1_HOLD_SHIFT_MARGIN) $(ECO1_HOLD_FUNC_MARGIN))

$(ECO1_RESULTS)/5_route.odb: $(ECO1)/stamps/layout
	rm -rf $(ECO1_RESULTS) $(ECO1)/work && mkdir -p $(ECO1_RESULTS) $(ECO1)/work
	@# the name goes by the environment, which the flow's make does not expand
	ECO_REFERENCE='$(ECO1_REFERENCE)' $(ECO1_RUN) ECO_STEP=netlist ECO_CORNER=slow ECO_SDC=$(CURDIR)/constraints/func.sdc \
	  ECO_SPEF=$(CURDIR)/$(ECO1_SPEF_DIR)/slow_1p08V_125C.spef ECO_INPUT=$(ECO1_START) ECO_OUTPUT=$(ECO1_RESULTS)/5_1_eco1_netlist.odb RUN_LOG_NAME_STEM=5_1_eco1_netlist run
	$(ECO1_RUN) ECO_STEP=hold ECO_CORNER=fast ECO_SDC=$(CURDIR)/constraints/shift.sdc ECO_SPEF=$(CURDIR)/$(ECO1_SPEF_DIR)/fast_1p32V_m40C.spef \
	  ECO_HOLD_MARGIN=$(ECO1_HOLD_SHIFT_MARGIN) ECO_INPUT=$(ECO1_RESULTS)/5_1_eco1_netlist.odb ECO_OUTPUT=$(ECO1_RESULTS)/5_2_eco1_shift.odb \
	  RUN_LOG_NAME_STEM=5_2_eco1_shift run
	$(ECO1_RUN) ECO_STEP=hold ECO_CORNER=fast ECO_SDC=$(CURDIR)/constraints/func.sdc ECO_SPEF=$(CURDIR)/$(ECO1_SPEF_DIR)/fast_1p32V_m40C.spef \
	  ECO_HOLD_MARGIN=$(ECO1_HOLD_FUNC_MARGIN) ECO_INPUT=$(ECO1_RESULTS)/5_2_eco1_shift.odb ECO_OUTPUT=$(ECO1_RESULTS)/5_3_eco1_func.odb \
	  RUN_LOG_NAME_STEM=5_3_eco1_func run
	$(ECO1_RUN) ECO_STEP=route ECO_CORNER=slow ECO_SDC=$(CURDIR)/constraints/func.sdc \
	  ECO_INPUT=$(ECO1_RESULTS)/5_3_eco1_func.odb ECO_OUTPUT=$@ RUN_LOG_NAME_STEM=5_4_eco1_route run

# final stages, seal ring and fill, and the database for the open tools
ECO1_FINAL := $(ECO1)/final

eco1-gds: $(ECO1_FINAL)/$(TOP).gds $(ECO1_FINAL)/$(TOP).odb

$(ECO1)/stamps/gds: $(ECO1_RESULTS)/5_route.odb flow/config.mk flow/fill_activ.py flow/fill_metal.py FORCE
	$(call stamp,$(PNR_VERSION) $(THREADS))

$(ECO1_FINAL)/$(TOP).gds: $(ECO1)/stamps/gds
	$(call final_gds,$(ECO1_RESULTS),eco1,$(ECO1_FINAL))

$(ECO1_FINAL)/$(TOP).odb: $(ECO1_FINAL)/$(TOP).gds flow/final_odb.tcl
	FINAL_DEF=$(ECO1_FINAL)/$(TOP).def FINAL_ODB=$@ PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) SRAM_MACROS="$(SRAM_MACROS)" \
	openroad -exit -no_splash flow/final_odb.tcl 2>&1 | tee $(ECO1_FINAL)/final_odb.log

# the ECO's sign-off, then the project's checks on its layout; both always
# run, and the target fails if either failed
ECO1_SIGNOFF_OUT := build/signoff/$(TOP)_eco1
ECO1_CHECKS = SIGNOFF_OUT=$(ECO1_SIGNOFF_OUT) SIGNOFF_REPORT=$(ECO1_SIGNOFF_OUT)/report.json \
  CLOCK_SPEF_DIR=$(ECO1_SIGNOFF_OUT)/parasitics FINAL=$(ECO1_FINAL) LAYOUT_DEF=$(ECO1_FINAL)/$(TOP).def \
  LAYOUT_NETLIST=$(ECO1_FINAL)/$(TOP).v SCRIPTS_OUT=build/scripts_eco1 RTL="$(ECO1_RTL)"

eco1-signoff: eco1-gds
	@status=0; \
	signoff run signoff/$(TOP)_eco1.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(ECO1_SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory project-checks $(ECO1_CHECKS) || status=1; \
	exit $$status

# hand-off views of the ECO's layout
eco1-handoff:
	$(MAKE) --no-print-directory handoff $(ECO1_CHECKS) HANDOFF=build/handoff_eco1

# pictures of the ECO's layout, whole and around the cells that it added;
# the close-up highlights them, which only the GUI's renderer does
eco1-image: $(ECO1_FINAL)/$(TOP).def flow/image.tcl flow/eco1_image.tcl
	PLACED_DEF=$< IMAGE=$(ECO1_FINAL)/layout.png PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) SRAM_MACROS="$(SRAM_MACROS)" \
	QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/image.tcl
	LAYOUT_DEF=$< IMAGE=$(ECO1_FINAL)/area.png PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) SRAM_MACROS="$(SRAM_MACROS)" \
	QT_QPA_PLATFORM=offscreen openroad -gui -no_splash flow/eco1_image.tcl
	test -s $(ECO1_FINAL)/area.png
	convert $(ECO1_FINAL)/layout.png -resize 480x -colors 32 PNG8:runs/eco1.png
	convert $(ECO1_FINAL)/area.png -resize 480x -colors 64 PNG8:runs/eco1_area.png
