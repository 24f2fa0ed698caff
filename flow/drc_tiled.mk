# The kit's extra DRC rules of decks 0 (wells, active and their fill) and 4
# (latch-up LU.c and LU.c1) in KLayout's tiled mode, outside sign-off

PYTHON ?= python3
PDK_ROOT ?= /opt/pdk
BUILD ?= build
DRC_TILED_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_maximal.drc

# Release 1.2's top, named in full, because BUILD is build/lp in its context
DRC_TILED_GDS ?= build/lp/backend/tieq_top/views/final.gds
DRC_TILED_TOP ?= tieq_top
DRC_TILED_DIR ?= $(BUILD)/drc_tiled
DRC_TILED_THREADS ?= 4
DRC_TILED_MINUTES ?= 480

# Tiles and borders in um. Each border covers the reach of its deck's
# largest rule: Pad.a1 sizes Passiv by 75 um each way, and LU.c grows a tie
# by 6 um (we keep 20 um, just over the largest Activ shape of a cell, 17.3 um).
DRC_TILED_TILE ?= 500
DRC_TILED_BORDER_wells = 75
DRC_TILED_BORDER_latchup = 20

# Deck copies: the tiling lines added, and the rules of the other decks and
# the layers that only they use taken out
DRC_TILED_DECKS = latchup wells
DRC_TILED_RULES_wells = 179
DRC_TILED_RULES_latchup = 2

$(DRC_TILED_DIR)/%.drc: $(DRC_TILED_KIT) flow/scripts/drc_tiled_deck.py
	mkdir -p $(@D)
	$(PYTHON) flow/scripts/drc_tiled_deck.py --deck $* --rules $(DRC_TILED_RULES_$*) $< $@
	test $$(diff --minimal $< $@ | grep -c '^>') -eq 31

# $(1) deck, $(2) GDS, $(3) top cell, $(4) report, $(5) tile size
drc_tiled_run = rm -f $(abspath $(4)) && cd $(dir $(abspath $(4))) && timeout $(DRC_TILED_MINUTES)m \
  /usr/bin/time -f "$(notdir $(4)): %e s, %M kB" klayout -b -r $(abspath $(DRC_TILED_DIR))/$(1).drc \
  -rd input=$(abspath $(2)) -rd topcell=$(3) -rd report=$(abspath $(4)) -rd log=$(abspath $(4:.lyrdb=.log)) \
  -rd run_mode=flat -rd threads=$(DRC_TILED_THREADS) -rd tile=$(5) -rd border=$(DRC_TILED_BORDER_$(1)) \
  > $(abspath $(4:.lyrdb=.out)) 2>&1

# Both decks run, one after the other, and each report is counted. The
# target fails with 2 if a deck did not end or left no report, else with 1
# on markers.
.PHONY: drc-tiled drc-tiled-selftest
drc-tiled: $(addprefix $(DRC_TILED_DIR)/,$(addsuffix .drc,$(DRC_TILED_DECKS)))
	@date -u +'started %F %T UTC'
	@status=0; $(foreach deck,$(DRC_TILED_DECKS), \
	  ( $(call drc_tiled_run,$(deck),$(DRC_TILED_GDS),$(DRC_TILED_TOP),$(DRC_TILED_DIR)/$(deck).lyrdb,$(DRC_TILED_TILE)) ) \
	    || echo "$(deck) deck: klayout ended with $$?"; \
	  tail -1 $(DRC_TILED_DIR)/$(deck).out; \
	  $(PYTHON) flow/scripts/lyrdb_count.py $(DRC_TILED_DIR)/$(deck).lyrdb; code=$$?; \
	  [ $$code -gt $$status ] && status=$$code;) \
	date -u +'ended %F %T UTC'; exit $$status

# A window of the ECO'd top beside a partition corner and a macro corner,
# with rows of known faults, runs in the kit's own deck flat and in the
# tiled copies on small tiles. Every rule of the copies must cover the same
# area with its markers in both.
DRC_TILED_SELFTEST = $(DRC_TILED_DIR)/selftest
DRC_TILED_SELFTEST_GDS ?= build/eco/backend/views/final.gds
DRC_TILED_WINDOW ?= 2330 100 2730 500
DRC_TILED_SELFTEST_TILE ?= 100

$(DRC_TILED_SELFTEST)/window.gds: flow/scripts/drc_window.py
	mkdir -p $(@D)
	$(PYTHON) $< --cell $(DRC_TILED_TOP) --window $(DRC_TILED_WINDOW) $(DRC_TILED_SELFTEST_GDS) $@

$(DRC_TILED_SELFTEST)/flat.lyrdb: $(DRC_TILED_SELFTEST)/window.gds $(DRC_TILED_KIT)
	rm -f $@ && cd $(@D) && timeout $(DRC_TILED_MINUTES)m /usr/bin/time -f "flat.lyrdb: %e s, %M kB" \
	  klayout -b -r $(DRC_TILED_KIT) -rd input=$(abspath $<) -rd topcell=drc_window \
	  -rd report=$(abspath $@) -rd log=$(abspath $(@:.lyrdb=.log)) -rd run_mode=flat -rd threads=1 \
	  > $(abspath $(@:.lyrdb=.out)) 2>&1

drc-tiled-selftest: $(addprefix $(DRC_TILED_DIR)/,$(addsuffix .drc,$(DRC_TILED_DECKS))) $(DRC_TILED_SELFTEST)/flat.lyrdb
	$(foreach deck,$(DRC_TILED_DECKS), \
	  $(call drc_tiled_run,$(deck),$(DRC_TILED_SELFTEST)/window.gds,drc_window,$(DRC_TILED_SELFTEST)/$(deck).lyrdb,$(DRC_TILED_SELFTEST_TILE)) \
	  || exit 2;)
	$(foreach deck,$(DRC_TILED_DECKS), \
	  $(PYTHON) flow/scripts/lyrdb_compare.py --expect-markers $(DRC_TILED_SELFTEST)/flat.lyrdb $(DRC_TILED_SELFTEST)/$(deck).lyrdb || exit 1;)

# Both decks in the kit's deep (hierarchical) mode with several threads, on
# copies without tiles. In tiled mode the latch-up deck's whole-shape steps
# run flat, and one of them (the universal drc operation of the deck's
# interacting helper) had not ended after hours on the whole top; the wells
# deck ran its 179 rules at about 15 an hour there. The copies keep the same
# rules and the layers that they need, and only add log lines. A deck's
# report is made by make drc-deep-DECK, and make drc-deep makes both (with
# make -j, side by side). The selftest runs each copy on the selftest window,
# whose markers must cover the same area as the kit's own deck run flat
# there, once each marker of a deep report is placed at every instance of
# its cell; the comparison must fail with one of the flat deck's markers
# left out.
DRC_DEEP_THREADS ?= 8
DRC_DEEP_DROP_latchup = LU.c
DRC_DEEP_DROP_wells = NW.a

$(DRC_TILED_DIR)/%.deep.drc: $(DRC_TILED_KIT) flow/scripts/drc_tiled_deck.py
	mkdir -p $(@D)
	$(PYTHON) flow/scripts/drc_tiled_deck.py --deep --deck $* --rules $(DRC_TILED_RULES_$*) $< $@
	test $$(diff --minimal $< $@ | grep -c '^>') -eq 3

# $(1) deck, $(2) GDS, $(3) top cell, $(4) report
drc_deep_run = rm -f $(abspath $(4)) && cd $(dir $(abspath $(4))) && timeout $(DRC_TILED_MINUTES)m \
  /usr/bin/time -f "$(notdir $(4)): %e s, %M kB" klayout -b -r $(abspath $(DRC_TILED_DIR))/$(1).deep.drc \
  -rd input=$(abspath $(2)) -rd topcell=$(3) -rd report=$(abspath $(4)) -rd log=$(abspath $(4:.lyrdb=.log)) \
  -rd run_mode=deep -rd threads=$(DRC_DEEP_THREADS) > $(abspath $(4:.lyrdb=.out)) 2>&1

# The target fails with 2 if the deck did not end or left no report, else
# with 1 on markers. A deep report counts a marker once for its cell.
.PHONY: drc-deep drc-deep-selftest $(addprefix drc-deep-,$(DRC_TILED_DECKS))
drc-deep: $(addprefix drc-deep-,$(DRC_TILED_DECKS))

$(addprefix drc-deep-,$(DRC_TILED_DECKS)): drc-deep-%: $(DRC_TILED_DIR)/%.deep.drc
	@date -u +'$*, deep: started %F %T UTC'
	@( $(call drc_deep_run,$*,$(DRC_TILED_GDS),$(DRC_TILED_TOP),$(DRC_TILED_DIR)/$*_deep.lyrdb) ) \
	  || echo "$* deck in deep mode: klayout ended with $$?"; \
	tail -1 $(DRC_TILED_DIR)/$*_deep.out; \
	$(PYTHON) flow/scripts/lyrdb_count.py $(DRC_TILED_DIR)/$*_deep.lyrdb; code=$$?; \
	date -u +'$*, deep: ended %F %T UTC'; exit $$code

drc-deep-selftest: $(addprefix $(DRC_TILED_DIR)/,$(addsuffix .deep.drc,$(DRC_TILED_DECKS))) $(DRC_TILED_SELFTEST)/flat.lyrdb
	$(foreach deck,$(DRC_TILED_DECKS), \
	  $(call drc_deep_run,$(deck),$(DRC_TILED_SELFTEST)/window.gds,drc_window,$(DRC_TILED_SELFTEST)/$(deck)_deep.lyrdb) \
	  || exit 2;)
	$(foreach deck,$(DRC_TILED_DECKS), \
	  $(PYTHON) flow/scripts/lyrdb_compare.py --expect-markers --layout $(DRC_TILED_SELFTEST)/window.gds \
	    $(DRC_TILED_SELFTEST)/flat.lyrdb $(DRC_TILED_SELFTEST)/$(deck)_deep.lyrdb || exit 1; \
	  $(PYTHON) flow/scripts/lyrdb_compare.py --expect-markers --layout $(DRC_TILED_SELFTEST)/window.gds \
	    --drop-one $(DRC_DEEP_DROP_$(deck)) $(DRC_TILED_SELFTEST)/flat.lyrdb $(DRC_TILED_SELFTEST)/$(deck)_deep.lyrdb; \
	  test $$? -eq 1 || exit 1;)
	@echo "drc-deep-selftest: each deep copy's markers cover the flat deck's, and a report short of one marker fails"
