# Partition tieq_part, release 2.0: release 1.2's back end with the read clock led

include $(dir $(lastword $(MAKEFILE_LIST)))../tieq_part_lp/backend.mk

# Clock tree
# The history's read gate, with its memories behind it, hangs on a buffer of
# its own at the clock pin, and the registers get delay stages until they lag
# those memories by the read lead (flow/scripts/part_tree_g14.tcl). The plan
# compares late arrivals at the slow corner, which carry the 5% derate.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/part_tree_g14.tcl

# The insertion is a floor of about 1.4 ns. The read lead sets the registers
# later than that, since the memories' clock arrives at about 0.8 ns. It is
# the mean lead, and it stays 0.2 ns above the 0.65 ns that a one-cycle read
# needs, because the read registers and memory clocks spread over about
# 0.1 ns and the derate takes some more.
export CLOCK_PLAN_INSERTION = 1.47
export CLOCK_PLAN_READ_LEAD = 0.85

# Delay stages, from the longest
export CLOCK_PLAN_DELAY_CELLS = sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_16
export CLOCK_PLAN_DELAY_TOLERANCE = 0.03
