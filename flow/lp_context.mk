# Release 1.2's build context, read when TIEQ_RELEASE is 1.2
#
# The targets of releases 1.0 and 1.1 then run on release 1.2's sources and
# write under build/lp. Each setting here overrides the release 1.0 value of
# the same name, so that make files of those releases stay as they are.

override BUILD = build/lp
LP_SRC = build/lp/src
override SOURCE_ROOT = $(LP_SRC)/

# Layout
override FLOW_BUILD = build/lp/flow
override BACKEND_BUILD = build/lp/backend
override PART_VIEWS_DIR = build/lp/backend/tieq_part/views

# Partition: the planned clock tree
override PART_BACKEND_CONFIG = flow/tieq_part_lp/backend.mk
override PART_CTS_FILES = flow/tieq_part/config.mk flow/tieq_part/backend.mk flow/scripts/part_cts.tcl \
  flow/tieq_part_lp/backend.mk $(wildcard flow/scripts/part_clock_plan*.tcl)

# Top: the new partition's views and the hub's macro placement. The top's
# settings read the views' folder from the environment.
export TOP_PARTITION_VIEWS = $(CURDIR)/build/lp/backend/tieq_part/views
override flow_config_tieq_top = flow/tieq_top_lp/config.mk
override TOP_FILES = flow/tieq_top/config.mk flow/tieq_top_lp/config.mk flow/scripts/top_macros_lp.tcl $(FLOW_COMMON)
override TOP_BACKEND_CONFIG = flow/tieq_top_lp/backend.mk
override TOP_CTS_FILES = flow/tieq_top/config.mk flow/tieq_top/backend.mk flow/scripts/top_cts.tcl \
  flow/tieq_top_lp/config.mk flow/tieq_top_lp/backend.mk flow/scripts/top_cts_lp.tcl $(PART_INSERTION)

# The partition's mean clock insertion at each corner, against which the
# top's tree sets the partitions' clock pins
PART_INSERTION = build/lp/backend/tieq_part/views/insertion.tcl
$(PART_INSERTION): build/lp/backend/tieq_part/views.done flow/scripts/part_insertion_lp.tcl
	rm -f $@ $@.new
	for corner in slow fast; do \
	  env FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) INSERTION_CORNER=$$corner INSERTION_NETLIST=$(@D)/final.v \
	    INSERTION_SPEF=$(@D)/final_$$corner.spef INSERTION_SDC=$(@D)/views.sdc INSERTION_OUT=$(@D)/insertion_$$corner.tcl \
	    $(PNR_EXE) -threads $(BACKEND_CORES) -exit flow/scripts/part_insertion_lp.tcl > $(@D)/insertion_$$corner.log 2>&1 \
	    || { tail -5 $(@D)/insertion_$$corner.log; exit 1; }; \
	  cat $(@D)/insertion_$$corner.tcl >> $@.new || exit 1; \
	done
	mv $@.new $@

# Release 1.1's view and comparison rules, on this layout
override ECO_TOP_VIEWS = build/lp/backend/tieq_top/views
override ECO_TOP_RESULTS = build/lp/backend/tieq_top/results/ihp-sg13g2/tieq_top/base
override ECO_TOP_AFTER = build/lp/backend/tieq_top/final.done
override ECO_SIGNOFF = build/signoff/tieq_top_lp
override MODEL_COMPARE_SIGNOFF = build/signoff/tieq_top_lp

# Own benches: the patched testbench and model (the simulator's options for
# them are in tools/sim12.mk)
override RESET_RANDOM_BENCH = $(LP_SRC)/model/tieq_model.sv $(LP_SRC)/tb/tieq_tb.sv tests/reset_random/tieq_reset_check.sv
override ECO_SIM_RTL = $(PART_RTL) $(filter-out $(PART_RTL),$(TOP_RTL))
override ECO_NETLIST = $(TOP_NETLIST)
override ECO_ROUTED_TOP = build/lp/backend/tieq_top/views/final.v
override ECO_ROUTED_AFTER = build/lp/backend/tieq_top/final.done

# Hand-off
override HANDOFF = build/handoff12
