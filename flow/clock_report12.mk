# Clock trees of release 1.2 against release 1.1, at each corner
#
# The target reads the levels as built and builds nothing itself, so a layout
# or an extraction that is missing fails it.

CLOCK_TREE_REPORTS = build/lp/reports/clock_tree
CLOCK_TREE_TABLE = build/lp/reports/clock_tree.rst
CLOCK_TREE_THREADS ?= 3
CLOCK_TREE_CORNERS = slow typ fast

# Layouts: release 1.1's partition and its top after the ECO, and release 1.2's
CLOCK_TREE11_PART = build/backend/tieq_part
CLOCK_TREE11_TOP = build/eco/backend
CLOCK_TREE12_PART = build/lp/backend/tieq_part
CLOCK_TREE12_TOP = build/lp/backend/tieq_top

# $(1) level, $(2) corner, $(3) routed database, $(4) parasitics, $(5) the
# partition's timing model (top only), $(6) report name. One shell line.
clock_tree_session = env FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) \
    CLOCK_REPORT_LEVEL=$(1) CLOCK_REPORT_CORNER=$(2) CLOCK_REPORT_ODB=$(3) CLOCK_REPORT_SPEF=$(4) \
    CLOCK_REPORT_SDC=constraints/tieq_$(1).sdc CLOCK_REPORT_PARTITION_LIB=$(5) \
    $(PNR_EXE) -threads $(CLOCK_TREE_THREADS) -exit flow/scripts/clock_tree_report.tcl > $(6).log 2>&1 \
  && grep -q '^clock-tree done' $(6).log \
  && grep '^clock-tree ' $(6).log > $(6).txt

# $(1) release tag, $(2) level, $(3) level's build folder, $(4) partition's
# build folder. One shell line.
clock_tree_level = for corner in $(CLOCK_TREE_CORNERS); do \
    report=$(CLOCK_TREE_REPORTS)/$(1)_$(2)_$$corner; rm -f $$report.txt; \
    $(call clock_tree_session,$(2),$$corner,$(3)/results/ihp-sg13g2/tieq_$(2)/base/6_final.odb,$(3)/views/final_$$corner.spef,$(4)/views/tieq_part_$$corner.lib,$$report) \
      || { echo "CLOCK-TREE FAIL $(1) $(2) $$corner:"; grep -E 'ERROR|Error|error' $$report.log | tail -3; exit 1; }; \
    echo "clock tree of $(1) $(2) at $$corner: $$report.txt"; \
  done

.PHONY: clock-tree12 clock-tree12-selftest
clock-tree12:
	@mkdir -p $(CLOCK_TREE_REPORTS)
	@test -f $(CLOCK_TREE11_TOP)/eco.done \
	  || { echo "CLOCK-TREE FAIL: release 1.1's top after the ECO is not built ($(CLOCK_TREE11_TOP)/eco.done is missing)"; exit 1; }
	@$(call clock_tree_level,release11,part,$(CLOCK_TREE11_PART),$(CLOCK_TREE11_PART))
	@$(call clock_tree_level,release11,top,$(CLOCK_TREE11_TOP),$(CLOCK_TREE11_PART))
	@$(call clock_tree_level,release12,part,$(CLOCK_TREE12_PART),$(CLOCK_TREE12_PART))
	@$(call clock_tree_level,release12,top,$(CLOCK_TREE12_TOP),$(CLOCK_TREE12_PART))
	$(PYTHON) scripts/clock_tree_table.py --reports $(CLOCK_TREE_REPORTS) --output $(CLOCK_TREE_TABLE)

# The report must fail on a missing extraction, and on release 1.2's placed
# partition, whose clock nets have no tree yet
CLOCK_TREE_SELFTEST = $(CLOCK_TREE_REPORTS)/selftest
CLOCK_TREE12_PLACED = $(CLOCK_TREE12_PART)/results/ihp-sg13g2/tieq_part/base/3_place.odb
clock-tree12-selftest:
	mkdir -p $(CLOCK_TREE_SELFTEST)
	test -s $(CLOCK_TREE12_PLACED)
	! { $(call clock_tree_session,part,slow,$(CLOCK_TREE12_PART)/results/ihp-sg13g2/tieq_part/base/6_final.odb,$(CLOCK_TREE_SELFTEST)/missing.spef,,$(CLOCK_TREE_SELFTEST)/missing_spef); }
	grep -q 'missing input: $(CLOCK_TREE_SELFTEST)/missing.spef' $(CLOCK_TREE_SELFTEST)/missing_spef.log
	! { $(call clock_tree_session,part,slow,$(CLOCK_TREE12_PLACED),$(CLOCK_TREE12_PART)/views/final_slow.spef,,$(CLOCK_TREE_SELFTEST)/placed); }
	grep -q 'clk_smp has no clock tree' $(CLOCK_TREE_SELFTEST)/placed.log
	@echo "CLOCK-TREE SELFTEST PASS: the report failed on a missing extraction and on a placed partition"
