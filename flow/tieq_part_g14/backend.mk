# Partition tieq_part, release 2.0: release 1.2's back end

include $(dir $(lastword $(MAKEFILE_LIST)))../tieq_part_lp/backend.mk
