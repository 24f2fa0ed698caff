# Top level tieq_top after placement: the placement settings and those of the later stages

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Clock tree
# The tree builder reads the partitions' insertion delay from their timing
# views and starts their clock pins that much earlier than the registers.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 150
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/top_cts.tcl

# Repair after the tree and at global route
# The hold margin is for the inputs of the bank's memories at the fast corner.
export SETUP_SLACK_MARGIN = 0.05
export HOLD_SLACK_MARGIN = 0.1

# Load repair at global route
# Bits of the profile bus run about three millimetres to the outer
# partitions. Load repair keeps 10% in hand on capacitance, as estimates and
# extraction now read the vias and the slow corner's capacitance as sign-off
# does, the 50 largest loads within 2% (runs/correlation.rst).
export CAP_MARGIN = 10

# Global route
# The cells no longer move, so every layer keeps less than at placement.
# That gives the gcells at the west mouth of the bank's register channel and
# those between the bank's columns the track or two they lacked.
export ROUTE_ADJUSTMENTS = Metal2 0.1 Metal3 0.2 Metal4 0.05 Metal5 0.2 TopMetal1 0.05
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/top_route_global.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/top_route_again.tcl
export BLOCK_DIODE_CELL = sg13g2_antennanp
export BLOCK_DIODE_MASTER = tieq_part
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# Detailed route, antennas and repair on the routes
# With the vias counted, the flow reads the 50 worst setup paths at most
# 25 ps better than sign-off (runs/correlation.rst), so the repair on the
# routes keeps 0.05 ns of setup in hand. The flow clears the repair margins
# before this stage, so they have names of their own.
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/tools/routed_repair.tcl
export ROUTED_SETUP_MARGIN = 0.05
export ROUTED_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Fill
# Decap cells break the kit's rule M1.b, so the rows get plain fillers only.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
