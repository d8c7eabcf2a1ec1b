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
