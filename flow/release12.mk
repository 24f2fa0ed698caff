# Release 1.2: power recovery by clock gating and a planned partition tree
#
# Release 1.2's sources are release 1.1's with the patches in lp/. Its build
# runs release 1.0's targets in the context of flow/lp_context.mk, under
# build/lp, so that releases 1.0 and 1.1 keep their own folders and rules.

LP_MAKE = $(MAKE) --no-print-directory TIEQ_RELEASE=1.2
LP_SRC = build/lp/src
LP_PATCHES = $(sort $(wildcard eco/*.patch)) lp/rtl.patch lp/tb.patch
LP_FROZEN = $(wildcard rtl/*.sv model/*.sv tb/*.sv tb/*.svh)

# Patched copy: release 1.1's patches, then release 1.2's
$(LP_SRC)/inputs.key: FORCE
	$(call content_key,$@,$(LP_PATCHES) $(LP_FROZEN),$(LP_PATCHES))

$(LP_SRC)/applied: $(LP_SRC)/inputs.key
	rm -rf $(LP_SRC)/rtl $(LP_SRC)/model $(LP_SRC)/tb
	cp -r rtl model tb $(LP_SRC)/
	for patch in $(LP_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(LP_SRC) < $$patch || exit 1; \
	done
	touch $@

.PHONY: lp-src
lp-src: $(LP_SRC)/applied

ifeq ($(TIEQ_RELEASE),1.2)
$(sort $(PART_RTL) $(TOP_RTL) $(LP_SRC)/model/tieq_model.sv $(LP_SRC)/tb/tieq_tb.sv): $(LP_SRC)/applied ;
$(SYNTH)/tieq_part/inputs.key $(SYNTH)/tieq_top/inputs.key: $(LP_SRC)/applied
endif

# Sign-off of both levels and the own checks, as release 1.0's signoff target
SIGNOFF12_CONFIGS = signoff/tieq_part_lp.toml signoff/tieq_top_lp.toml
LP_OWN_CHECKS = handoff12 model-compare model-compare-shift lef-pins12 check-withdrawn \
  reset-x reset-x-placed eco-reset-x reset-random scan-shift equiv equiv-routed12 flat-timing \
  top-overflow12 top-overflow12-selftest trace-compare12 trace-compare12-selftest \
  gate-cycles12 gate-cycles12-selftest macro-table12

.PHONY: signoff12 own-checks12 release12
signoff12:
	$(LP_MAKE) views-part views-top views-shift
	@failed=""; \
	for config in $(SIGNOFF12_CONFIGS); do \
	  signoff run $$config -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) || failed="$$failed $$config"; \
	done; \
	$(MAKE) --no-print-directory own-checks12 || failed="$$failed own-checks"; \
	if [ -n "$$failed" ]; then echo "sign-off of release 1.2 failed:$$failed"; exit 1; fi

own-checks12:
	@failed=""; for check in $(LP_OWN_CHECKS); do \
	  $(LP_MAKE) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks of release 1.2 failed:$$failed"; exit 1; fi; \
	echo "own checks of release 1.2 passed: $(LP_OWN_CHECKS)"

# From a clean checkout with an empty build folder, as release 1.0's. Release
# 1.0's top is built too, for the comparison of the abstracts' pins.
release12:
	@test -z "$$(git status --porcelain)" || { echo "release12: the checkout has changes"; exit 1; }
	@test -z "$$(ls -A $(BUILD)/ 2>/dev/null | grep -v '^macros$$')" || { echo "release12: $(BUILD)/ is not empty"; exit 1; }
	@echo "release 1.2 of $$(git rev-parse --short HEAD), started $$(date -u '+%F %T')"
	$(MAKE) --no-print-directory signoff12 SIGNOFF_ARGS=--release
	@echo "RELEASE PASS 1.2 $$(git rev-parse --short HEAD), ended $$(date -u '+%F %T')"

# Hand-off: release 1.0's, then the shift-mode models, as release 1.1's
LP_SHIFT_MODELS = $(foreach corner,$(VIEW_CORNERS),build/lp/backend/tieq_top/views/tieq_top_shift_$(corner).lib)

.PHONY: handoff12 lef-pins12
handoff12:
	$(LP_MAKE) handoff views-shift
	cp $(LP_SHIFT_MODELS) build/handoff12/tieq_top/
	for model in $(notdir $(LP_SHIFT_MODELS)); do \
	  grep -q 'scan shift mode' build/handoff12/tieq_top/$$model || { echo "hand-off file missing: $$model"; exit 1; }; \
	done

# The abstract's pins and outline against release 1.0's
lef-pins12:
	$(MAKE) --no-print-directory TIEQ_RELEASE= views-top
	$(LP_MAKE) views-top
	$(LEF_PINS_COMPARE) build/backend/tieq_top/views/tieq_top.lef build/lp/backend/tieq_top/views/tieq_top.lef

# Pin traces of releases 1.1 and 1.2, with release 1.2's bench on both (the
# simulator's rules are in tools/sim12.mk)
TRACE12 = build/lp/trace
TRACE12_DESIGNS = designs/tieq_top_lp.json designs/tieq_part_lp.json
TRACE12_BENCH = $(LP_SRC)/model/tieq_model.sv $(LP_SRC)/tb/tieq_tb.sv
TRACE12_MONITOR = tests/trace/tieq_trace.sv
TRACE12_COMPARE = $(PYTHON) tests/trace/compare_traces.py

# Equivalence of the routed netlists with release 1.2's sources, with the
# scan chains held still
.PHONY: equiv-routed12
equiv-routed12:
	$(LP_MAKE) equiv-part EQUIV_NETLIST_PART=build/lp/backend/tieq_part/views/final.v
	$(LP_MAKE) equiv-top EQUIV_NETLIST_TOP=build/lp/backend/tieq_top/views/final.v

# The top's global route must end with no overflow. The check must fail on
# release 1.0's top, whose global route ended 33 tracks over.
TOP_GRT_LOG = logs/ihp-sg13g2/tieq_top/base/5_1_grt.log
GRT_OVERFLOW = $(PYTHON) scripts/grt_overflow.py --label tieq_top

.PHONY: top-overflow12 top-overflow12-selftest
top-overflow12:
	$(LP_MAKE) grt-top
	$(GRT_OVERFLOW) build/lp/backend/tieq_top/$(TOP_GRT_LOG)

top-overflow12-selftest:
	$(MAKE) --no-print-directory TIEQ_RELEASE= grt-top
	$(GRT_OVERFLOW) build/backend/tieq_top/$(TOP_GRT_LOG); test $$? -eq 1

# Profile-bank macros of release 1.2's routed top, into their own table
.PHONY: macro-table12
macro-table12:
	$(LP_MAKE) macro-table MACRO_TABLE=doc/macro_table12.rst

# Power of each level by group, from the sign-off's per-instance power of
# the whole runs of tieq_part_lp and tieq_top_lp
.PHONY: power-groups12
power-groups12:
	mkdir -p build/lp/reports
	$(PYTHON) scripts/power_groups.py --label tieq_part_lp --netlist build/lp/backend/tieq_part/views/final.v \
	  --power build/signoff/tieq_part_lp/power/instances.tsv > build/lp/reports/power_part.txt
	$(PYTHON) scripts/power_groups.py --label tieq_top_lp --clock clk_smp --clock hclk \
	  --netlist build/lp/backend/tieq_top/views/final.v \
	  --power build/signoff/tieq_top_lp/power/instances.tsv > build/lp/reports/power_top.txt
	cat build/lp/reports/power_part.txt build/lp/reports/power_top.txt

# The routed top of release 1.2, drawn from its merged GDS; runs/tieq_top_lp_routed.png
# is a copy of this picture
.PHONY: picture12
picture12:
	$(LP_MAKE) final-top
	mkdir -p build/lp/pictures
	$(PYTHON) flow/scripts/gds_picture.py --gds build/lp/backend/tieq_top/views/final.gds \
	  --layers $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp --width 1200 --output build/lp/pictures/tieq_top_routed.png
