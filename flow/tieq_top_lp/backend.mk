# Top level tieq_top of release 1.2 after placement

include $(dir $(lastword $(MAKEFILE_LIST)))../tieq_top/backend.mk

PARTITION = $(TOP_PARTITION_VIEWS)

# Clock tree
export POST_CTS_TCL = $(FLOW_SCRIPTS)/top_cts_lp.tcl
export TOP_PARTITION_INSERTION = $(TOP_PARTITION_VIEWS)/insertion.tcl
