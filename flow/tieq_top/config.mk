# Top level tieq_top on OpenROAD-flow-scripts

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MEMORY = RM_IHPSG13_1P_256x32_c2_bm_bist
PARTITION = $(PROJECT_DIR)/build/backend/tieq_part/views

export DESIGN_NAME = tieq_top
export DESIGN_NICKNAME = tieq_top
export PLATFORM = ihp-sg13g2
export FLOW_SCRIPTS = $(PROJECT_DIR)/flow/scripts

# Netlist and constraints
export SYNTH_NETLIST_FILES = $(FLOW_NETLIST)
export SDC_FILE = $(FLOW_SDC)
export FLOW_SDC_FILE = $(FLOW_SDC)

# Bank macros, the routed partition's views, and corners
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(MEMORY).lef $(PARTITION)/tieq_part.lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(MEMORY).gds $(PARTITION)/final.gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(MEMORY)_slow_1p08V_125C.lib $(PARTITION)/tieq_part_slow.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(MEMORY)_fast_1p32V_m55C.lib $(PARTITION)/tieq_part_fast.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(MEMORY)_typ_1p20V_25C.lib $(PARTITION)/tieq_part_typ.lib
export ADDITIONAL_LIBS = $(ADDITIONAL_TYP_LIBS)
export CORNERS ?= slow fast

# Wire values: the platform's, with the vias' resistance that sign-off counts
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/layer_rc.tcl

# Floorplan: the 5:1 strip derived in the floorplan document
export DIE_AREA = 0 0 5802.72 1160.46
export CORE_AREA = 4.80 3.78 5797.92 1156.68
export MAKE_TRACKS = $(FLOW_SCRIPTS)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/global_route_layers.tcl
export ROUTE_ADJUSTMENTS = Metal2 0.3 Metal3 0.3 Metal4 0.1 Metal5 0.3 TopMetal1 0.05
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export REMOVE_ABC_BUFFERS = 1
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/post_floorplan.tcl

# Pins
export IO_CONSTRAINTS = $(FLOW_SCRIPTS)/pins.tcl
export PIN_PLAN = $(FLOW_SCRIPTS)/top_pins.tcl
export PIN_LAYER_VERTICAL = Metal4
export PIN_LAYER_HORIZONTAL = Metal3

# Partitions and bank
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/top_macros.tcl
export MACRO_PLACE_HALO = 5 5
export TOP_WEST_END = 125.76
export TOP_PART_CHANNEL = 29.76
export TOP_SOUTH_BAND = 158.76
export TOP_NORTH_BAND = 109
export TOP_BANK_WEST_GAP = 96
export TOP_BANK_COLUMN_GAP = 64
export TOP_BANK_SOUTH_CHANNEL = 30
export MACRO_CHANNEL = 40
export MACRO_BACK_GAP = 10
export TAPCELL_TCL = $(FLOW_SCRIPTS)/rows.tcl

# Power grid
export PDN_TCL = $(FLOW_SCRIPTS)/top_pdn.tcl
export PDN_TM1_WIDTH = 3.0
export PDN_TM1_PITCH = 60.0
export PDN_TM1_OFFSET = 15.0
export PDN_STACK_COLUMNS = 1
export PDN_TM2_WIDTH = 10.0
export PDN_TM2_PITCH = 150.0
export PDN_TM2_OFFSET = 40.0
export PDN_M5_WIDTH = 2.0
export PDN_M5_PITCH = 25.0
export PDN_M5_OFFSET = 6.0

# Placement
export PLACE_DENSITY = 0.40
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/top_global_place.tcl
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/place_repair.tcl
export SCAN_CHAINS = clk_smp {12 13 14} hclk {15}
export SCAN_MAX_LENGTH = 1500
export SCAN_BAND_HEIGHT = 37.8

# Floorplan check
export CHECK_MAX_UTILIZATION = 80
