# Clock trees of release 2.0 against release 1.2, at each corner
#
# As make clock-tree12: the target reads the routed levels as built, so a
# layout or an extraction that is missing fails it.

CLOCK_TREE20_REPORTS = build/g14/reports/clock_tree
CLOCK_TREE20_TABLE = build/g14/reports/clock_tree.rst
CLOCK_TREE20_PART = build/g14/backend/tieq_part
CLOCK_TREE20_TOP = build/g14/backend/tieq_top

# $(1) release tag, $(2) level, $(3) level's build folder, $(4) partition's
# build folder, $(5) grade. One shell line.
clock_tree20_level = for corner in $(CLOCK_TREE_CORNERS); do \
    report=$(CLOCK_TREE20_REPORTS)/$(1)_$(2)_$$corner; rm -f $$report.txt; \
    TIEQ_GRADE=$(5) $(call clock_tree_session,$(2),$$corner,$(3)/results/ihp-sg13g2/tieq_$(2)/base/6_final.odb,$(3)/views/final_$$corner.spef,$(4)/views/tieq_part_$$corner.lib,$$report) \
      || { echo "CLOCK-TREE FAIL $(1) $(2) $$corner:"; grep -E 'ERROR|Error|error' $$report.log | tail -3; exit 1; }; \
    echo "clock tree of $(1) $(2) at $$corner: $$report.txt"; \
  done

.PHONY: clock-tree20
clock-tree20:
	@mkdir -p $(CLOCK_TREE20_REPORTS)
	@$(call clock_tree20_level,release12,part,$(CLOCK_TREE12_PART),$(CLOCK_TREE12_PART),g12)
	@$(call clock_tree20_level,release12,top,$(CLOCK_TREE12_TOP),$(CLOCK_TREE12_PART),g12)
	@$(call clock_tree20_level,release20,part,$(CLOCK_TREE20_PART),$(CLOCK_TREE20_PART),g14)
	@$(call clock_tree20_level,release20,top,$(CLOCK_TREE20_TOP),$(CLOCK_TREE20_PART),g14)
	$(PYTHON) scripts/clock_tree_table.py --reports $(CLOCK_TREE20_REPORTS) --output $(CLOCK_TREE20_TABLE) \
	  --release release12=1.2 --release release20=2.0 --target clock-tree20 --title "Clock trees of releases 1.2 and 2.0"
