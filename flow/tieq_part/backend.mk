# Partition tieq_part after placement: the placement settings and those of the later stages

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Clock tree
# The cells' fanout limit of 8 binds the tree too, so clusters stay at 8.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 150
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/part_cts.tcl

# Repair after the tree and at global route
# The hold margin is for the inputs of the history memories at the fast corner.
export SETUP_SLACK_MARGIN = 0.05
export HOLD_SLACK_MARGIN = 0.1

# Load repair keeps 10% in hand on capacitance. Estimates now foretell the
# slow corner's extraction with its vias, and extraction reads the 50 largest
# loads within 2.5% of sign-off (runs/correlation.rst).
export CAP_MARGIN = 10

# Global route
# Metal2 keeps less than at placement, since the cells no longer move. The
# gcell size is the router's, for the gcells that memory edges cut.
export ROUTE_ADJUSTMENTS = Metal2 0.2 Metal3 0.25 Metal4 0.1 Metal5 0.1
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/part_route_global.tcl
export GRT_GCELL_SIZE = 7.2
export PORT_DIODE_CELL = sg13g2_antennanp

# Detailed route, antennas and repair on the routes
# The flow reads the 50 worst setup paths no better than sign-off does
# (runs/correlation.rst). The repair on the extracted routes keeps 0.05 ns of
# setup in hand, as the top does. The flow clears its own repair margins
# before this stage, so they have names of their own.
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/tools/routed_repair.tcl
export ROUTED_SETUP_MARGIN = 0.05
export ROUTED_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)

# Fill
# Decap cells break the kit's rule M1.b, so the rows get plain fillers only.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
