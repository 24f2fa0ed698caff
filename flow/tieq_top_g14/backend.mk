# Top level tieq_top of release 2.0 after placement

include $(dir $(lastword $(MAKEFILE_LIST)))../tieq_top_lp/backend.mk

# Global route
# Over the bank's macros only TopMetal1 crosses north to south, and a
# TopMetal1 strap leaves two tracks in a gcell there. The 5% reserve of
# release 1.0 rounds that down to one, so two wires that detailed routing
# can place read as an overflow. TopMetal1 keeps no reserve here.
export ROUTE_ADJUSTMENTS = Metal2 0.1 Metal3 0.2 Metal4 0.05 Metal5 0.2 TopMetal1 0

# Clock tree: the partitions' clock pins aligned without overshoot
export POST_CTS_TCL = $(FLOW_SCRIPTS)/top_cts_g14.tcl
