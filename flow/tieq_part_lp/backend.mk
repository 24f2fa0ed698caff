# Partition tieq_part, release 1.2: release 1.0's back end with the planned clock tree

include $(dir $(lastword $(MAKEFILE_LIST)))../tieq_part/backend.mk

# Clock tree
# The plan builds every level from the sink map and leaves the tree builder
# nothing to add (flow/scripts/part_clock_plan.tcl).
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/part_clock_plan.tcl
export CLOCK_PLAN_DEPTH = 3
export CLOCK_PLAN_TRUNK_CELL = sg13g2_buf_16
export CLOCK_PLAN_TAP_CELL = sg13g2_buf_16
export CLOCK_PLAN_BRANCH_CELL = sg13g2_buf_8
export CLOCK_PLAN_LEAF_CELL = sg13g2_buf_8
export CLOCK_PLAN_WIDE_SPAN = 200

# A leaf cluster wider than this is split, since the tree builder would
# otherwise buffer it again.
export CLOCK_PLAN_LEAF_SPAN = 500

# Clock gates and memories
# A gate tap takes at most 64 registers, one leaf level of 8. The memories'
# clock pins on the clock port are aimed 0.6 ns ahead of the registers, for
# the memories' 1.0 ns input hold, which hangs them at the top level.
export CLOCK_PLAN_GATE_TAP = 64
export CLOCK_PLAN_GATE_DRIVE_CELLS = sg13g2_buf_16 sg13g2_buf_8
export CLOCK_PLAN_MEMORY_CLUSTER = 2
export CLOCK_PLAN_MEMORY_LEAD = 0.6
