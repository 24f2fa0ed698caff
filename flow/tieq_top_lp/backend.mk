# Top level tieq_top of release 1.2 after placement

include $(dir $(lastword $(MAKEFILE_LIST)))../tieq_top/backend.mk

PARTITION = $(TOP_PARTITION_VIEWS)
