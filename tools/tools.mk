# synthesis
SYNTH_SCRIPT := tools/synth.tcl
SYNTH := gatesyn $(SYNTH_SCRIPT)
SYNTH_VERSION = $(shell gatesyn --version)

# place and route: the flow runs it in place of openroad
PNR_EXE := $(shell command -v laypnr)
PNR_VERSION = $(shell laypnr -version 2>&1 | tail -1)
# extraction that the timer of a routed session then uses
PNR_EXTRACT_TCL := $(CURDIR)/tools/extract.tcl

# equivalence of a netlist against the RTL
EQUIV := tools/equivalence.sh
EQUIV_JOB_TEMPLATE := tools/equivalence.yaml
EQUIV_FILES := $(EQUIV) $(EQUIV_JOB_TEMPLATE) tools/pad_models.v tools/pad_boxes.v
# passes on the exit code and log of a run that disproved equivalence
EQUIV_DISPROVED := tools/equivalence_disproved.sh
# each module of a unit in a netlist against another copy of the RTL
UNIT_EQUIV := tools/unit_equivalence.sh

# simulation
SIM := poppy sim

# a bench top in the simulator, with the kit's cell models run without timing
GATE_SIM = $(SIM) -nospecify --top $(1)
