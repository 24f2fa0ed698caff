# Hand-off of release 1.1: the ECO'd top, and the partition as in release 1.0

HANDOFF_ECO = $(BUILD)/handoff11

# The stage that writes the partition's views, left empty for views already
# built, as ECO_TOP_AFTER is for the layout
ECO_PART_AFTER ?= $(PART_BACKEND)/views.done
SHIFT_MODELS = $(foreach corner,$(VIEW_CORNERS),$(SHIFT_VIEWS)/tieq_top_shift_$(corner).lib)

# Release 1.0's hand-off rule on the ECO'd views, then the shift-mode models.
# The rule's own prerequisites are release 1.0's views, which its call must
# never remake, since it sees the ECO'd folder under their name.
.PHONY: handoff-eco
handoff-eco: $(FUNC_WORK)/views.done $(SHIFT_WORK)/views.done $(ECO_PART_AFTER)
	$(MAKE) --no-print-directory handoff -o $(TOP_BACKEND)/views.done -o $(PART_BACKEND)/views.done \
	  HANDOFF=$(HANDOFF_ECO) TOP_VIEWS=$(ECO_TOP_VIEWS)
	cp $(SHIFT_MODELS) $(HANDOFF_ECO)/tieq_top/
	for model in $(notdir $(SHIFT_MODELS)); do \
	  grep -q 'scan shift mode' $(HANDOFF_ECO)/tieq_top/$$model || { echo "hand-off file missing: $$model"; exit 1; }; \
	done
	@echo "shift-mode models added to $(HANDOFF_ECO)/tieq_top: $(notdir $(SHIFT_MODELS))"

# Withdrawn memory in the ECO's netlists, layout and hand-off. The hand-off
# is read too, so handoff-eco must have run.
.PHONY: eco-check-withdrawn
eco-check-withdrawn: $(MACRO_LIST) $(ECO_TOP_AFTER)
	@test -d $(HANDOFF_ECO) || { echo "no hand-off in $(HANDOFF_ECO): run make handoff-eco first"; exit 1; }
	$(CHECK_WITHDRAWN) $(MACRO_LIST) $(ECO_NETLIST) $(ECO_TARGET) \
	  $(addprefix $(ECO_TOP_VIEWS)/,final.v final.def final.gds) $(shell find $(HANDOFF_ECO) -type f)
