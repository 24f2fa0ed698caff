# Release 1.1: the held-phases ECO on the routed top of release 1.0
#
# The frozen sources stay as they are. Make copies them under build/eco/src,
# applies the patches in eco/ there, and synthesizes the patched top with the
# same script and settings as release 1.0.

ECO = $(BUILD)/eco
ECO_SRC = $(ECO)/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_FROZEN = $(wildcard rtl/*.sv model/*.sv tb/*.sv tb/*.svh)

# Patched copy
$(ECO_SRC)/inputs.key: FORCE
	$(call content_key,$@,$(ECO_PATCHES) $(ECO_FROZEN),$(ECO_PATCHES))

$(ECO_SRC)/applied: $(ECO_SRC)/inputs.key
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/model $(ECO_SRC)/tb
	cp -r rtl model tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	touch $@

ECO_TOP_RTL = $(addprefix $(ECO_SRC)/,$(TOP_RTL))
$(ECO_TOP_RTL): $(ECO_SRC)/applied ;

.PHONY: eco-src
eco-src: $(ECO_SRC)/applied

# Patched synthesis, with the rules of release 1.0 in a folder of its own
ECO_SYNTH = $(ECO)/synth
ECO_NETLIST = $(ECO_SYNTH)/tieq_top/synth.v
SYNTH_FROZEN := $(SYNTH)
SYNTH := $(ECO_SYNTH)
$(eval $(call synth_level,tieq_top,$(ECO_TOP_RTL),$(CELL_LIB_SLOW) $(MACRO_LIBS_SLOW_TOP),$(TOP_CONSTRAINTS),tieq_part))
SYNTH := $(SYNTH_FROZEN)
$(ECO_SYNTH)/tieq_top/inputs.key: $(ECO_SRC)/applied

.PHONY: eco-synth
eco-synth: $(ECO_NETLIST)

# Netlist changes, from the two synthesized netlists, and the routed netlist
# of release 1.0 with those changes made, which the ECO stage takes on
ECO_DIFF = $(ECO)/diff
ECO_CHANGES = $(ECO_DIFF)/changes.tcl
ECO_TARGET = $(ECO_DIFF)/target.v

ECO_DIFF_ARGS = $(foreach lib,$(CELL_LIB_SLOW) $(MACRO_LIBS_SLOW_TOP),--lib $(lib)) \
  --partition-lef $(PART_VIEWS)/tieq_part.lef

# The routed netlist holds the scan chains, so its proofs hold scan_en at 0 and
# leave out the partitions' scan inputs and the scan outputs
ECO_DIFF_SCAN = --constant scan_en=0 --scan-data scan_in --scan-data scan_out

$(ECO_DIFF)/inputs.key: FORCE $(TOP_NETLIST) $(ECO_NETLIST) $(TOP_BACKEND)/final.done
	$(call content_key,$@,scripts/eco_diff.py $(TOP_NETLIST) $(ECO_NETLIST) $(TOP_VIEWS)/final.v $(TOP_VIEWS)/final.def,$(ECO_DIFF_ARGS) $(ECO_DIFF_SCAN))

# The target netlist is written only once it is proved equal to the patched
# synthesis, and a failed proof takes the change file with it
$(ECO_CHANGES): $(ECO_DIFF)/inputs.key
	mkdir -p $(@D)
	rm -f $@ $(ECO_TARGET)
	$(PYTHON) scripts/eco_diff.py $(ECO_DIFF_ARGS) $(ECO_DIFF_SCAN) --old $(TOP_NETLIST) --new $(ECO_NETLIST) \
	  --def $(TOP_VIEWS)/final.def --routed $(TOP_VIEWS)/final.v --output $@ --report $(ECO_DIFF)/changes.rpt \
	  > $(ECO_DIFF)/diff.log 2>&1 || { tail -5 $(ECO_DIFF)/diff.log; exit 1; }
	$(PYTHON) scripts/eco_diff.py $(ECO_DIFF_ARGS) $(ECO_DIFF_SCAN) --changes $@ \
	  --apply-to $(TOP_VIEWS)/final.v --write $(ECO_TARGET) --against $(ECO_NETLIST) \
	  > $(ECO_DIFF)/target.log 2>&1 || { cat $(ECO_DIFF)/target.log; rm -f $@; exit 1; }
	cat $(ECO_DIFF)/target.log

# The proof of the target must refuse a change file with one multiplexer's
# data inputs swapped, and one with an inverter made a buffer, which is how a
# reused net of the wrong polarity shows; an unknown cell must stop the
# derivation
ECO_DIFF_SELFTEST = $(ECO_DIFF)/selftest
eco_diff_refused = $(PYTHON) scripts/eco_diff.py $(ECO_DIFF_ARGS) $(ECO_DIFF_SCAN) --apply-to $(TOP_VIEWS)/final.v \
  --changes $(ECO_DIFF_SELFTEST)/$(1).tcl --write $(ECO_DIFF_SELFTEST)/$(1).v --against $(ECO_NETLIST) \
  > $(ECO_DIFF_SELFTEST)/$(1).log 2>&1; test $$? -eq 1 && grep 'differs from the new one' $(ECO_DIFF_SELFTEST)/$(1).log

.PHONY: eco-diff-selftest
eco-diff-selftest: $(ECO_CHANGES)
	rm -rf $(ECO_DIFF_SELFTEST) && mkdir -p $(ECO_DIFF_SELFTEST)
	sed '0,/sg13g2_mux2_1/{/sg13g2_mux2_1/{s/{A0 /{A9 /;s/ A1 / A0 /;s/{A9 /{A1 /}}' $(ECO_CHANGES) > $(ECO_DIFF_SELFTEST)/swapped.tcl
	! cmp -s $(ECO_CHANGES) $(ECO_DIFF_SELFTEST)/swapped.tcl
	$(call eco_diff_refused,swapped)
	sed '0,/sg13g2_inv_1 {A /s/sg13g2_inv_1 {A \(.*\) Y /sg13g2_buf_1 {A \1 X /' $(ECO_CHANGES) > $(ECO_DIFF_SELFTEST)/inverter.tcl
	! cmp -s $(ECO_CHANGES) $(ECO_DIFF_SELFTEST)/inverter.tcl
	$(call eco_diff_refused,inverter)
	sed '0,/sg13g2_nand2_1 /s//sg13g2_nand9_1 /' $(TOP_NETLIST) > $(ECO_DIFF_SELFTEST)/unknown.v
	$(PYTHON) scripts/eco_diff.py $(ECO_DIFF_ARGS) $(ECO_DIFF_SCAN) --old $(ECO_DIFF_SELFTEST)/unknown.v --new $(ECO_NETLIST) \
	  --def $(TOP_VIEWS)/final.def --routed $(TOP_VIEWS)/final.v --output $(ECO_DIFF_SELFTEST)/unknown.tcl \
	  --report $(ECO_DIFF_SELFTEST)/unknown.txt > $(ECO_DIFF_SELFTEST)/unknown.log 2>&1; test $$? -eq 1
	grep 'unknown cell type' $(ECO_DIFF_SELFTEST)/unknown.log

# The frozen start: release 1.0's routed layout, in a folder of its own
ECO_START = $(ECO)/start
$(ECO_START)/tieq_top.def: $(TOP_BACKEND)/final.done
	mkdir -p $(@D)
	cp $(TOP_VIEWS)/final.def $@

# The ECO stage on the routed database
ECO_BACKEND = $(ECO)/backend
ECO_RESULTS = $(ECO_BACKEND)/results/ihp-sg13g2/tieq_top/base
ECO_VIEWS = $(ECO_BACKEND)/views
ECO_CLOCK_REACH = 60
ECO_ROUTE_ARGS = -or_seed 1 -verbose 1
ECO_EDIT_TCL = tools/eco_edit.tcl

eco_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/tieq_top/backend.mk \
  WORK_HOME=$(CURDIR)/$(ECO_BACKEND) \
  FLOW_NETLIST=$(CURDIR)/$(ECO_TARGET) FLOW_SDC=$(CURDIR)/$(TOP_BACKEND)/flow.sdc \
  TOP_BUDGET_SDC=$(CURDIR)/$(TOP_BACKEND)/flow.sdc \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(BACKEND_CORES) OR_SEED=1 \
  RCX_RULES=$(RC_RULES) YOSYS_EXE=/bin/false

$(ECO_BACKEND)/eco.key: FORCE $(ECO_CHANGES)
	$(call content_key,$@,flow/scripts/eco_top.tcl $(ECO_EDIT_TCL) flow/scripts/scan_util.tcl flow/tieq_top/backend.mk $(FLOW_COMMON) $(ECO_TARGET) $(TOP_BACKEND_RESULTS)/6_final.odb,$(ECO_CLOCK_REACH) $(ECO_ROUTE_ARGS))

$(ECO_BACKEND)/route.done: $(ECO_BACKEND)/eco.key $(ECO_CHANGES)
	mkdir -p $(ECO_RESULTS) $(ECO_BACKEND)/reports
	rm -f $(ECO_RESULTS)/6_*
	ECO_START_ODB=$(CURDIR)/$(TOP_BACKEND_RESULTS)/6_final.odb ECO_START_SDC=$(CURDIR)/$(TOP_BACKEND_RESULTS)/6_final.sdc \
	ECO_NETLIST=$(CURDIR)/$(ECO_TARGET) ECO_EDIT_TCL=$(CURDIR)/$(ECO_EDIT_TCL) ECO_REPORT=$(CURDIR)/$(ECO_BACKEND)/reports/eco.rpt \
	ECO_FANOUT_LIMIT=8 ECO_CLOCK_REACH=$(ECO_CLOCK_REACH) ECO_ROUTE_ARGS="$(ECO_ROUTE_ARGS)" \
	ECO_FROZEN=$(CURDIR)/$(ECO_BACKEND)/reports/frozen.toml ECO_FROZEN_START=$(ECO_START)/tieq_top.def \
	  $(eco_orfs) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_top.tcl RUN_LOG_NAME_STEM=6_0_eco > $(ECO_BACKEND)/eco.log 2>&1 \
	  || { tail -20 $(ECO_BACKEND)/eco.log; exit 1; }
	test -s $(ECO_RESULTS)/6_1_fill.odb
	touch $@

# Final report, GDS and each corner's parasitics, as for release 1.0
$(ECO_BACKEND)/eco.done: $(ECO_BACKEND)/route.done
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(eco_orfs) do-6_report
	$(eco_orfs) do-gds
	mkdir -p $(ECO_VIEWS)
	cp $(ECO_RESULTS)/6_final.def $(ECO_VIEWS)/final.def
	cp $(ECO_RESULTS)/6_final.gds $(ECO_VIEWS)/final.gds
	cp $(ECO_RESULTS)/6_final.v $(ECO_VIEWS)/final.v
	$(call extract_corners,$(ECO_RESULTS)/6_final.odb,$(ECO_VIEWS))
	touch $@

.PHONY: eco-diff eco-top
eco-diff: $(ECO_CHANGES)
eco-top: $(ECO_BACKEND)/eco.done $(ECO_START)/tieq_top.def

# The frozen table that the ECO stage wrote must be the one committed
.PHONY: eco-frozen
eco-frozen: $(ECO_BACKEND)/route.done
	@cmp $(ECO_BACKEND)/reports/frozen.toml signoff/tieq_top_eco.frozen.toml \
	  || { echo "signoff/tieq_top_eco.frozen.toml differs from the ECO stage's; copy $(ECO_BACKEND)/reports/frozen.toml"; exit 1; }

# Global-route overflow
# The stage's edit session routes the start layout globally before the edit
# and the final layout after it, and the ECO must not add overflow between
# the two. Both layouts are also routed again from scratch with the same
# settings and reported, without a verdict, since that route's overflow
# moves by tens of tracks with any change of the netlist (runs/eco.rst).
ECO_OVERFLOW = $(ECO)/overflow
eco_overflow_field = sed -n 's/^global route $(1): overflow \([0-9.]*\) edges \([0-9]*\) .*/\1 \2/p' $(2)
# $(1) the report line's name for the second layout, $(2) report
eco_overflow_compare = read before_tracks before_edges <<< "$$($(call eco_overflow_field,before the edit,$(2)))"; \
  read after_tracks after_edges <<< "$$($(call eco_overflow_field,$(1),$(2)))"; \
  test -n "$$before_tracks" -a -n "$$after_tracks" || { echo "ECO-OVERFLOW FAIL: no overflow figures in $(2)"; exit 1; }; \
  echo "global-route overflow: before the edit $$before_tracks on $$before_edges edges, $(1) $$after_tracks on $$after_edges edges"; \
  awk -v before=$$before_tracks -v after=$$after_tracks 'BEGIN { exit !(after <= before) }' && test $$after_edges -le $$before_edges

eco_overflow_route = $(eco_orfs) run RUN_SCRIPT=$(CURDIR)/flow/scripts/route_overflow.tcl RUN_LOG_NAME_STEM=overflow_$(1) \
  OVERFLOW_ODB=$(CURDIR)/$(2) OVERFLOW_REPORT=$(CURDIR)/$(ECO_OVERFLOW)/$(1).rpt > $(ECO_OVERFLOW)/$(1).log 2>&1 \
  || { tail -5 $(ECO_OVERFLOW)/$(1).log; exit 1; }; test -f $(ECO_OVERFLOW)/$(1).rpt
eco_overflow_total = awk -F'congestion:' '/congestion:/ { gcells++; tracks += $$2 } END { print tracks + 0, gcells + 0 }' $(1)

.PHONY: eco-overflow eco-overflow-selftest eco-overflow-scratch
eco-overflow: SHELL = /bin/bash
eco-overflow: $(ECO_BACKEND)/route.done
	@$(call eco_overflow_compare,of the final layout,$(ECO_BACKEND)/reports/eco.rpt) \
	  && echo "ECO-OVERFLOW PASS" || { echo "ECO-OVERFLOW FAIL: the ECO adds overflow"; exit 1; }

# The comparison must fail on the edit session's route right after the edit,
# before detailed routing, which overflows by a few tracks
eco-overflow-selftest: SHELL = /bin/bash
eco-overflow-selftest: $(ECO_BACKEND)/route.done
	! { $(call eco_overflow_compare,and detailed route after the edit,$(ECO_BACKEND)/reports/eco.rpt); }

eco-overflow-scratch: SHELL = /bin/bash
eco-overflow-scratch: $(ECO_BACKEND)/eco.done
	mkdir -p $(ECO_OVERFLOW)
	rm -f $(ECO_OVERFLOW)/*.rpt
	$(call eco_overflow_route,start,$(TOP_BACKEND_RESULTS)/6_final.odb)
	$(call eco_overflow_route,final,$(ECO_RESULTS)/6_final.odb)
	@echo "global route from scratch: release 1.0 $$($(call eco_overflow_total,$(ECO_OVERFLOW)/start.rpt)), ECO $$($(call eco_overflow_total,$(ECO_OVERFLOW)/final.rpt)) (tracks over, gcells)"

# The ECO'd top's DRC with the kit's extra rules, which its release run leaves
# out at this size: a copy of the configuration without that setting
# and with more patience: the sign-off's time-out of 180 minutes a tool,
# times ECO_DRC_PATIENCE (1.8: 324 minutes, which fits in a working session)
ECO_DRC_EXTRA = $(ECO)/drc_extra
ECO_DRC_PATIENCE ?= 1.8
.PHONY: eco-drc-extra
eco-drc-extra:
	mkdir -p $(ECO_DRC_EXTRA)
	{ echo 'patience = $(ECO_DRC_PATIENCE)'; \
	  sed -e '/^\[decks\]/,/^extra_rules/d' signoff/tieq_top_eco.toml; } > $(ECO_DRC_EXTRA)/tieq_top_eco.toml
	! grep -q extra_rules $(ECO_DRC_EXTRA)/tieq_top_eco.toml
	signoff run $(ECO_DRC_EXTRA)/tieq_top_eco.toml --only drc -j 4 --out $(ECO_DRC_EXTRA)/out

# The hub of the ECO'd top with the added cells marked; runs/tieq_top_eco_hub.png
# is a copy of this picture
ECO_PICTURE = build/pictures/tieq_top_eco_hub.png
$(ECO_PICTURE): $(ECO_BACKEND)/eco.done $(ECO_START)/tieq_top.def
	mkdir -p $(@D)
	$(PYTHON) flow/scripts/eco_picture.py --gds $(ECO_VIEWS)/final.gds \
	  --layers $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp --start-def $(ECO_START)/tieq_top.def \
	  --final-def $(ECO_VIEWS)/final.def --window 2380 0 3560 1160.46 --show 1 1000 --width 1000 --output $@

.PHONY: eco-picture
eco-picture: $(ECO_PICTURE)

# The kit's extra rules on the ECO'd GDS in the kit's deep (hierarchical) mode
# with ECO_DRC_DEEP_THREADS threads, by hand, outside sign-off, whose extra decks
# run flat on one core each. Its markers are listed per rule; the run has
# no selftest, and a missing or unreadable report fails it.
ECO_DRC_DEEP = $(ECO)/drc_extra_deep
ECO_DRC_DEEP_THREADS ?= 10
ECO_DRC_DEEP_MINUTES ?= 62
.PHONY: eco-drc-extra-deep
eco-drc-extra-deep:
	rm -rf $(ECO_DRC_DEEP) && mkdir -p $(ECO_DRC_DEEP)
	cd $(ECO_DRC_DEEP) && timeout $(ECO_DRC_DEEP_MINUTES)m klayout -b \
	  -r $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_maximal.drc \
	  -rd input=$(CURDIR)/$(ECO_VIEWS)/final.gds -rd topcell=tieq_top -rd run_mode=deep \
	  -rd threads=$(ECO_DRC_DEEP_THREADS) -rd report=$(CURDIR)/$(ECO_DRC_DEEP)/extra.lyrdb \
	  -rd log=$(CURDIR)/$(ECO_DRC_DEEP)/extra.log > run.log 2>&1
	$(PYTHON) flow/scripts/lyrdb_count.py $(ECO_DRC_DEEP)/extra.lyrdb
