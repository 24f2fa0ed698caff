# Partition tieq_part on OpenROAD-flow-scripts

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MEMORY = RM_IHPSG13_2P_256x32_c2_bm_bist

export DESIGN_NAME = tieq_part
export DESIGN_NICKNAME = tieq_part
export PLATFORM = ihp-sg13g2
export FLOW_SCRIPTS = $(PROJECT_DIR)/flow/scripts

# Netlist and constraints
export SYNTH_NETLIST_FILES = $(FLOW_NETLIST)
export SDC_FILE = $(FLOW_SDC)
export FLOW_SDC_FILE = $(FLOW_SDC)

# Memories and corners
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(MEMORY).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(MEMORY).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(MEMORY)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(MEMORY)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(MEMORY)_typ_1p20V_25C.lib
export ADDITIONAL_LIBS = $(ADDITIONAL_TYP_LIBS)
export CORNERS ?= slow fast

# Wire values: the platform's, with the vias' resistance that sign-off counts
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/layer_rc.tcl

# Floorplan: outline derived in the floorplan document
export DIE_AREA = 0 0 1136.64 892.08
export CORE_AREA = 4.80 3.78 1131.84 888.30
export MAKE_TRACKS = $(FLOW_SCRIPTS)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/global_route_layers.tcl
export ROUTE_ADJUSTMENTS = Metal2 0.25 Metal3 0.25 Metal4 0.1 Metal5 0.1
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export REMOVE_ABC_BUFFERS = 1
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/post_floorplan.tcl

# Pins
export IO_CONSTRAINTS = $(FLOW_SCRIPTS)/pins.tcl
export PIN_PLAN = $(FLOW_SCRIPTS)/part_pins.tcl
export PIN_LAYER_VERTICAL = Metal4
export PIN_LAYER_HORIZONTAL = Metal3

# Macros
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/part_macros.tcl
export MACRO_PLACE_HALO = 5 5
# The channel height puts the column's top edge 0.6 um above a line of the
# router's 7.2 um gcells, and the lane its west edge 0.48 um past one, so that
# no gcell along those edges is left with a sliver of tracks.
export MACRO_CHANNEL = 57.87
export MACRO_BACK_GAP = 10
export MACRO_MOUTH_DEPTH = 40
export MACRO_WEST_LANE = 24.48
export ROW_MIN_WIDTH = 20
export TAPCELL_TCL = $(FLOW_SCRIPTS)/rows.tcl

# Power grid
export PDN_TCL = $(FLOW_SCRIPTS)/part_pdn.tcl
export PDN_TM1_WIDTH = 3.0
export PDN_TM1_PITCH = 60.0
export PDN_TM1_OFFSET = 15.0
export PDN_STACK_COLUMNS = 1
export PDN_M5_WIDTH = 2.0
export PDN_M5_PITCH = 25.0
export PDN_M5_OFFSET = 6.0

# Placement
export PLACE_DENSITY = 0.70
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/macro_registers.tcl
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/place_repair.tcl
export SCAN_CHAINS = clk_smp {0 1 2}
export SCAN_MAX_LENGTH = 1500
export SCAN_BAND_HEIGHT = 37.8

# Floorplan check
export CHECK_START_UTILIZATION = 60 64
export CHECK_MAX_UTILIZATION = 80

# Abstract for the top
export ABSTRACT_SOURCE = 3_place
