# Top level tieq_top of release 2.0: release 1.2's floorplan, pins, grid and bank placement

include $(dir $(lastword $(MAKEFILE_LIST)))../tieq_top_lp/config.mk
