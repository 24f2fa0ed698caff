# Release 2.0's build context, read when TIEQ_RELEASE is 2.0
#
# The targets of release 1.0 then run on release 2.0's sources and write under
# build/g14. Each setting here overrides the release 1.0 value of the same
# name, as release 1.2's context does.

override BUILD = build/g14
G14_SRC = build/g14/src
override SOURCE_ROOT = $(G14_SRC)/

# The constraints' 1.4 GS/s grade: clk_smp at 5.714 ns and the bank's
# two-cycle read
export TIEQ_GRADE = g14
FLOW_SDC_GRADE = set ::env(TIEQ_GRADE) g14

# Layout
override FLOW_BUILD = build/g14/flow
override BACKEND_BUILD = build/g14/backend
override PART_VIEWS_DIR = build/g14/backend/tieq_part/views

# Partition: the planned clock tree, planned again for the history read
override PART_BACKEND_CONFIG = flow/tieq_part_g14/backend.mk
override PART_CTS_FILES = flow/tieq_part/config.mk flow/tieq_part/backend.mk flow/scripts/part_cts.tcl \
  flow/tieq_part_lp/backend.mk flow/tieq_part_g14/backend.mk flow/scripts/part_tree_g14.tcl \
  $(wildcard flow/scripts/part_clock_plan*.tcl)

# Top: the new partition's views
export TOP_PARTITION_VIEWS = $(CURDIR)/build/g14/backend/tieq_part/views
override flow_config_tieq_top = flow/tieq_top_g14/config.mk
override TOP_FILES = flow/tieq_top/config.mk flow/tieq_top_lp/config.mk flow/tieq_top_g14/config.mk \
  flow/scripts/top_macros_lp.tcl $(FLOW_COMMON)
override TOP_BACKEND_CONFIG = flow/tieq_top_g14/backend.mk
override TOP_CTS_FILES = flow/tieq_top/config.mk flow/tieq_top/backend.mk flow/scripts/top_cts.tcl \
  flow/tieq_top_lp/config.mk flow/tieq_top_lp/backend.mk flow/tieq_top_g14/config.mk flow/tieq_top_g14/backend.mk \
  flow/scripts/top_cts_lp.tcl flow/scripts/top_cts_g14.tcl $(PART_INSERTION)

# The partition's mean clock insertion at each corner, against which the
# top's tree sets the partitions' clock pins
PART_INSERTION = build/g14/backend/tieq_part/views/insertion.tcl
$(PART_INSERTION): build/g14/backend/tieq_part/views.done flow/scripts/part_insertion_lp.tcl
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
override ECO_TOP_VIEWS = build/g14/backend/tieq_top/views
override ECO_TOP_RESULTS = build/g14/backend/tieq_top/results/ihp-sg13g2/tieq_top/base
override ECO_TOP_AFTER = build/g14/backend/tieq_top/final.done
override ECO_SIGNOFF = build/signoff/tieq_top_g14
override MODEL_COMPARE_SIGNOFF = $(or $(G14_MODEL_COMPARE_SIGNOFF),build/signoff/tieq_top_g14)

# Own benches: the patched testbench and model
override RESET_RANDOM_BENCH = $(G14_SRC)/model/tieq_model.sv $(G14_SRC)/tb/tieq_tb.sv tests/reset_random/tieq_reset_check.sv
override ECO_SIM_RTL = $(PART_RTL) $(filter-out $(PART_RTL),$(TOP_RTL))
override ECO_NETLIST = $(TOP_NETLIST)
override ECO_ROUTED_TOP = build/g14/backend/tieq_top/views/final.v
override ECO_ROUTED_AFTER = build/g14/backend/tieq_top/final.done

# Hand-off
override HANDOFF = build/handoff20
