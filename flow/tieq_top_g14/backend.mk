# Top level tieq_top of release 2.0 after placement

include $(dir $(lastword $(MAKEFILE_LIST)))../tieq_top_lp/backend.mk
