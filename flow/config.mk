# synthesis: 27 open-run entries bring the core nearest 32,000 logic cells
RUN_TABLE_ENTRIES ?= 27

# design
export DESIGN_NAME = maladeta
export PLATFORM = ihp-sg13g2
export SYNTH_NETLIST_FILES = $(SYNTH_NETLIST)
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc

# macros and corners
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
export CORNERS = slow fast

# Pads are never buffers, and the board drives the pad pins directly.
export DONT_USE_CELLS += sg13g2_IOPad*
export DONT_BUFFER_PORTS = 1

# Placement drops the synthesis buffers anyway, and repair before it would
# work on ideal wires.
export REMOVE_ABC_BUFFERS = 1

# floorplan
# Die height: 34 west pads of 80 um, the 11 one-micron fillers beside its six
# supply pads, two 180 um corners and a 140 um bond pad and seal ring inset on
# each side give 3371 um. The core keeps 40 um from the south pads' inner edge
# and 51 um from the north ones for the core ring, and holds 697 rows, 2634.66
# um. Its width is set by 53% utilization of the final layout. The first full
# pass, in a 1231.20 um core, ended with 868,403 um2 of cells and 843,673 um2
# of SRAMs at 52.8%, and the third, at 1224.00 um, with 887,784 um2 at 53.7%
# after the shift-mode hold repair, so release 1.0 took 1240.32 um (2584
# sites). Release 1.1's clock gates, packed fanout trees and chains in
# clock-tree order were estimated at 851,000 um2 of cells, which at 53% take
# 3,197,000 um2, 1213.6 um wide, so 1216.32 um (2534 sites); run 36 ended with
# 844,451 um2 at 52.7%.
CORE_WIDTH ?= 1221.60
DIE_WIDTH = $(shell echo "$(CORE_WIDTH) + 720" | bc)
DIE_HEIGHT ?= 3371
export DIE_AREA = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA = 360 360 $(shell echo "$(CORE_WIDTH) + 360" | bc) 3000

export MAKE_TRACKS = $(PROJECT_DIR)/flow/tracks.tcl
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/pads.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macros.tcl
export MACRO_PLACE_HALO = 20 20
export TAPCELL_TCL = $(PROJECT_DIR)/flow/rows.tcl

# Spare-cell islands on a staggered grid, every site within SPARE_REACH of
# one, placed and fixed on the rows before the logic is placed.
export POST_TAPCELL_TCL = $(PROJECT_DIR)/flow/spares.tcl
export SPARE_PITCH_X = 250
export SPARE_PITCH_Y = 250
export SPARE_OFFSET_X = 200
export SPARE_OFFSET_Y = 0
export SPARE_REACH = 250
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl

# placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
# Timing-driven placement would keep the buffers of its own repair passes,
# made while the cells are still heaped; the repair after placement buffers
# on the final places instead.
export GPL_KEEP_OVERFLOW = 0
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/place_repair.tcl

# clock tree
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/cts.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/post_cts.tcl
export CTS_CLUSTER_SIZE = 8
export SKIP_CTS_REPAIR_TIMING = 1
export CONSTRAINTS_SDC = $(PROJECT_DIR)/constraints/func.sdc
export HOLD_SLACK_MARGIN = 0.1
# The router's sessions read setup up to 0.1 ns better than sign-off at the
# ports (run record Port timing in the router's sessions), so every repair
# aims that much above zero.
export SETUP_SLACK_MARGIN = 0.1

# routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FASTROUTE_TCL = $(PROJECT_DIR)/flow/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/fastroute.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
