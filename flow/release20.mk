# Release 2.0: the 1.4 GS/s grade, clk_smp at 175 MHz
#
# Release 2.0's sources are release 1.2's with the patches in g14/. Its build
# runs release 1.0's targets in the context of flow/g14_context.mk, under
# build/g14, so that the earlier releases keep their own folders and rules.

G14_MAKE = $(MAKE) --no-print-directory TIEQ_RELEASE=2.0
G14_SRC = build/g14/src
G14_PATCHES = $(sort $(wildcard eco/*.patch)) lp/rtl.patch lp/tb.patch \
  g14/rtl.patch g14/checks.patch g14/model.patch g14/tb.patch g14/reset.patch
G14_FROZEN = $(wildcard rtl/*.sv model/*.sv tb/*.sv tb/*.svh)

# Patched copy: release 1.1's patches, release 1.2's, then release 2.0's
$(G14_SRC)/inputs.key: FORCE
	$(call content_key,$@,$(G14_PATCHES) $(G14_FROZEN),$(G14_PATCHES))

$(G14_SRC)/applied: $(G14_SRC)/inputs.key
	rm -rf $(G14_SRC)/rtl $(G14_SRC)/model $(G14_SRC)/tb
	cp -r rtl model tb $(G14_SRC)/
	for patch in $(G14_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(G14_SRC) < $$patch || exit 1; \
	done
	touch $@

.PHONY: g14-src
g14-src: $(G14_SRC)/applied

ifeq ($(TIEQ_RELEASE),2.0)
$(sort $(PART_RTL) $(TOP_RTL) $(G14_SRC)/model/tieq_model.sv $(G14_SRC)/tb/tieq_tb.sv): $(G14_SRC)/applied ;
$(SYNTH)/tieq_part/inputs.key $(SYNTH)/tieq_top/inputs.key: $(G14_SRC)/applied
endif

# Sign-off of both levels and the own checks, as release 1.2's
SIGNOFF20_CONFIGS = signoff/tieq_part_g14.toml signoff/tieq_top_g14.toml
G14_OWN_CHECKS = handoff20 model-compare model-compare-shift lef-pins20 check-withdrawn \
  reset-x reset-x-placed eco-reset-x reset-random scan-shift equiv equiv-routed20 flat-timing \
  clear-timing clear-timing-selftest top-overflow20 top-overflow20-selftest gate-cycles20 gate-cycles20-selftest assertions20-selftest macro-table20

.PHONY: signoff20 own-checks20 release20
signoff20:
	$(G14_MAKE) views-part views-top views-shift
	@failed=""; \
	for config in $(SIGNOFF20_CONFIGS); do \
	  signoff run $$config -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) || failed="$$failed $$config"; \
	done; \
	$(MAKE) --no-print-directory own-checks20 || failed="$$failed own-checks"; \
	if [ -n "$$failed" ]; then echo "sign-off of release 2.0 failed:$$failed"; exit 1; fi

own-checks20:
	@failed=""; for check in $(G14_OWN_CHECKS); do \
	  $(G14_MAKE) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks of release 2.0 failed:$$failed"; exit 1; fi; \
	echo "own checks of release 2.0 passed: $(G14_OWN_CHECKS)"

# From a clean checkout with an empty build folder, as release 1.2's. Release
# 1.0's top is built too, for the comparison of the abstracts' pins.
release20:
	@test -z "$$(git status --porcelain)" || { echo "release20: the checkout has changes"; exit 1; }
	@test -z "$$(ls -A $(BUILD)/ 2>/dev/null | grep -v '^macros$$')" || { echo "release20: $(BUILD)/ is not empty"; exit 1; }
	@echo "release 2.0 of $$(git rev-parse --short HEAD), started $$(date -u '+%F %T')"
	$(MAKE) --no-print-directory signoff20 SIGNOFF_ARGS=--release
	@echo "RELEASE PASS 2.0 $$(git rev-parse --short HEAD), ended $$(date -u '+%F %T')"

# Hand-off: release 1.0's, then the shift-mode models, as release 1.2's
G14_SHIFT_MODELS = $(foreach corner,$(VIEW_CORNERS),build/g14/backend/tieq_top/views/tieq_top_shift_$(corner).lib)

.PHONY: handoff20 lef-pins20
handoff20:
	$(G14_MAKE) handoff views-shift
	cp $(G14_SHIFT_MODELS) build/handoff20/tieq_top/
	for model in $(notdir $(G14_SHIFT_MODELS)); do \
	  grep -q 'scan shift mode' build/handoff20/tieq_top/$$model || { echo "hand-off file missing: $$model"; exit 1; }; \
	done

# The abstract's pins and outline against release 1.0's
lef-pins20:
	$(MAKE) --no-print-directory TIEQ_RELEASE= views-top
	$(G14_MAKE) views-top
	$(LEF_PINS_COMPARE) build/backend/tieq_top/views/tieq_top.lef build/g14/backend/tieq_top/views/tieq_top.lef

# Equivalence of the routed netlists with release 2.0's sources, with the
# scan chains held still
.PHONY: equiv-routed20
equiv-routed20:
	$(G14_MAKE) equiv-part EQUIV_NETLIST_PART=build/g14/backend/tieq_part/views/final.v
	$(G14_MAKE) equiv-top EQUIV_NETLIST_TOP=build/g14/backend/tieq_top/views/final.v

# The top's global route must end with no overflow; the selftest is release
# 1.2's, on release 1.0's top
.PHONY: top-overflow20 top-overflow20-selftest
top-overflow20:
	$(G14_MAKE) grt-top
	$(GRT_OVERFLOW) build/g14/backend/tieq_top/$(TOP_GRT_LOG)

top-overflow20-selftest: top-overflow12-selftest

# Profile-bank macros of release 2.0's routed top, which keeps release 1.2's bank
# placement, so its table must equal release 1.2's
.PHONY: macro-table20
macro-table20:
	$(G14_MAKE) macro-table MACRO_TABLE=doc/macro_table12.rst

# Power of each level by group, from the whole runs of tieq_part_g14 and
# tieq_top_g14
.PHONY: power-groups20
power-groups20:
	mkdir -p build/g14/reports
	$(PYTHON) scripts/power_groups.py --label tieq_part_g14 --netlist build/g14/backend/tieq_part/views/final.v \
	  --power build/signoff/tieq_part_g14/power/instances.tsv > build/g14/reports/power_part.txt
	$(PYTHON) scripts/power_groups.py --label tieq_top_g14 --clock clk_smp --clock hclk \
	  --netlist build/g14/backend/tieq_top/views/final.v \
	  --power build/signoff/tieq_top_g14/power/instances.tsv > build/g14/reports/power_top.txt
	cat build/g14/reports/power_part.txt build/g14/reports/power_top.txt

# The routed top of release 2.0, drawn from its merged GDS with the logic
# cells and macros and without the supply grid; runs/tieq_top_g14_routed.png
# is a copy of this picture
.PHONY: picture20
picture20:
	$(G14_MAKE) final-top
	mkdir -p build/g14/pictures
	$(PYTHON) flow/scripts/gds_picture20.py --gds build/g14/backend/tieq_top/views/final.gds \
	  --layers $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp --width 1600 --output build/g14/pictures/tieq_top_routed.png
