# Top level tieq_top of release 1.2: release 1.0's floorplan, pins and grid

include $(dir $(lastword $(MAKEFILE_LIST)))../tieq_top/config.mk

# Release 1.2's partition views, from the make flow
PARTITION = $(TOP_PARTITION_VIEWS)

# Profile bank
# The top row faces the hub's logic and the middle row's register channel is
# kept free of other cells (top_macros_lp.tcl). The gap between the columns
# takes the wires of both columns' channel ends, so it is widened from 64 um
# at the cost of the west gap, and the east gap takes the remaining 61.92 um.
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/top_macros_lp.tcl
export TOP_BANK_WEST_GAP = 90
export TOP_BANK_COLUMN_GAP = 76
# The global router's gcell, to which the bank's pin edges are aligned
export TOP_GCELL = 7.2
