# Layout flow of both levels, on OpenROAD-flow-scripts
#
# A stage runs again only when the content of its inputs changes: each stage
# keeps a key, the hash of its inputs and of the key of the stage before it,
# and the key file is rewritten only when that hash differs.

FLOW_HOME ?= /opt/orfs/flow
PNR_EXE ?= openroad
FLOW_CORES ?= 8
FLOW_BUILD = build/flow

PART_NETLIST ?= build/synth/tieq_part/synth.v
TOP_NETLIST ?= build/synth/tieq_top/synth.v
PART_SDC ?= build/synth/tieq_part/flow.sdc
TOP_SDC ?= build/synth/tieq_top/flow.sdc

# Each level's settings, which a later release may replace
flow_config_tieq_part = flow/tieq_part/config.mk
flow_config_tieq_top = flow/tieq_top/config.mk

flow_results = $(FLOW_BUILD)/$(1)/results/ihp-sg13g2/$(1)/base
flow_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(flow_config_$(1)) \
  WORK_HOME=$(CURDIR)/$(FLOW_BUILD)/$(1) \
  FLOW_NETLIST=$(CURDIR)/$(2) FLOW_SDC=$(CURDIR)/$(3) \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(FLOW_CORES) OR_SEED=1 \
  RCX_RULES=$(RC_RULES) YOSYS_EXE=/bin/false

# Extraction rules of each corner: the kit's rules with the capacitance that
# sign-off gives the corner (its SPEF files carry 1.12 at the slow corner and
# 0.88 at the fast one). Every stage estimates and extracts at the slow one.
RC_DIR = build/rc
RC_KIT_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
RC_CAPACITANCE_slow = 1.12
RC_CAPACITANCE_typ = 1.0
RC_CAPACITANCE_fast = 0.88
RC_RULES = $(CURDIR)/$(RC_DIR)/slow.rules

$(RC_DIR)/%.rules: scripts/rc_corner_rules.py $(RC_KIT_RULES)
	@mkdir -p $(@D)
	$(PYTHON) scripts/rc_corner_rules.py $(RC_KIT_RULES) --capacitance $(RC_CAPACITANCE_$*) --output $@

FLOW_COMMON = flow/scripts/tracks.tcl flow/scripts/global_route_layers.tcl \
  flow/scripts/layer_rc.tcl $(EXTRACTION_SETUP_FILE) $(RC_DIR)/slow.rules
FLOW_FLOORPLAN = flow/scripts/pins.tcl flow/scripts/post_floorplan.tcl \
  flow/scripts/clock_gates.tcl flow/scripts/scan_swap.tcl flow/scripts/rows.tcl
FLOW_PLACE = flow/scripts/scan_stitch.tcl flow/scripts/scan_util.tcl flow/scripts/macro_registers.tcl flow/scripts/place_repair.tcl

# $(1) level, $(2) stage, $(3) files, $(4) key of the stage before
define flow_key
$(FLOW_BUILD)/$(1)/$(2).key: FORCE $(3) $(4)
	@mkdir -p $$(dir $$@)
	@{ echo "$(3)"; sha256sum $(3) $(4); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

.PHONY: FORCE
FORCE:

# Partition

PART_FILES = $(flow_config_tieq_part) $(FLOW_COMMON)
$(eval $(call flow_key,tieq_part,netlist,$(PART_NETLIST) $(PART_SDC) $(PART_FILES)))
$(eval $(call flow_key,tieq_part,floorplan,$(FLOW_FLOORPLAN) flow/scripts/part_pins.tcl \
  flow/scripts/part_macros.tcl flow/scripts/part_pdn.tcl,$(FLOW_BUILD)/tieq_part/netlist.key))
$(eval $(call flow_key,tieq_part,place,$(FLOW_PLACE),$(FLOW_BUILD)/tieq_part/floorplan.key))
$(eval $(call flow_key,tieq_part,abstract,flow/scripts/abstract.tcl,$(FLOW_BUILD)/tieq_part/place.key))

$(FLOW_BUILD)/tieq_part/netlist.done: $(FLOW_BUILD)/tieq_part/netlist.key
	mkdir -p $(call flow_results,tieq_part)
	cp $(PART_NETLIST) $(call flow_results,tieq_part)/1_2_yosys.v
	cp $(PART_SDC) $(call flow_results,tieq_part)/1_2_yosys.sdc
	$(call flow_orfs,tieq_part,$(PART_NETLIST),$(PART_SDC)) do-1_synth
	touch $@

$(FLOW_BUILD)/tieq_part/floorplan.done: $(FLOW_BUILD)/tieq_part/floorplan.key $(FLOW_BUILD)/tieq_part/netlist.done
	$(call flow_orfs,tieq_part,$(PART_NETLIST),$(PART_SDC)) do-floorplan
	touch $@

$(FLOW_BUILD)/tieq_part/place.done: $(FLOW_BUILD)/tieq_part/place.key $(FLOW_BUILD)/tieq_part/floorplan.done
	$(call flow_orfs,tieq_part,$(PART_NETLIST),$(PART_SDC)) do-place
	touch $@

# One session a corner, so that each view has its own corner's delays
PART_RESULTS = $(call flow_results,tieq_part)
$(FLOW_BUILD)/tieq_part/abstract.done: $(FLOW_BUILD)/tieq_part/abstract.key $(FLOW_BUILD)/tieq_part/place.done
	sed '/set_driving_cell/d' $(PART_RESULTS)/3_place.sdc > $(PART_RESULTS)/abstract.sdc
	rm -f $(PART_RESULTS)/tieq_part.lef $(PART_RESULTS)/tieq_part_*.lib
	for corner in fast typ slow; do \
	  $(call flow_orfs,tieq_part,$(PART_NETLIST),$(PART_SDC)) run CORNERS=$$corner \
	    RUN_SCRIPT=$(CURDIR)/flow/scripts/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner \
	    ABSTRACT_SDC=$(CURDIR)/$(PART_RESULTS)/abstract.sdc > /dev/null || exit 1; \
	  test -s $(PART_RESULTS)/tieq_part_$$corner.lib || exit 1; \
	done
	test -s $(PART_RESULTS)/tieq_part.lef
	touch $@

.PHONY: floorplan-part place-part abstract-part
floorplan-part: $(FLOW_BUILD)/tieq_part/floorplan.done
place-part: $(FLOW_BUILD)/tieq_part/place.done
abstract-part: $(FLOW_BUILD)/tieq_part/abstract.done

# Top

# The top is placed against the routed partition's views, which the
# partition's back end (backend.mk) writes
PART_VIEWS_DIR = build/backend/tieq_part/views
TOP_FILES = $(flow_config_tieq_top) $(FLOW_COMMON)
$(eval $(call flow_key,tieq_top,netlist,$(TOP_NETLIST) $(TOP_SDC) $(TOP_FILES),$(PART_VIEWS_DIR).key))
$(eval $(call flow_key,tieq_top,floorplan,$(FLOW_FLOORPLAN) flow/scripts/top_pins.tcl \
  flow/scripts/top_macros.tcl flow/scripts/top_pdn.tcl,$(FLOW_BUILD)/tieq_top/netlist.key))
$(eval $(call flow_key,tieq_top,place,$(FLOW_PLACE) flow/scripts/top_global_place.tcl,$(FLOW_BUILD)/tieq_top/floorplan.key))
$(eval $(call flow_key,tieq_top,route_estimate,flow/scripts/route_estimate.tcl flow/scripts/band_wires.tcl,$(FLOW_BUILD)/tieq_top/place.key))

$(FLOW_BUILD)/tieq_top/netlist.done: $(FLOW_BUILD)/tieq_top/netlist.key $(PART_VIEWS_DIR).done
	mkdir -p $(call flow_results,tieq_top)
	cp $(TOP_NETLIST) $(call flow_results,tieq_top)/1_2_yosys.v
	cp $(TOP_SDC) $(call flow_results,tieq_top)/1_2_yosys.sdc
	$(call flow_orfs,tieq_top,$(TOP_NETLIST),$(TOP_SDC)) do-1_synth
	touch $@

$(FLOW_BUILD)/tieq_top/floorplan.done: $(FLOW_BUILD)/tieq_top/floorplan.key $(FLOW_BUILD)/tieq_top/netlist.done
	$(call flow_orfs,tieq_top,$(TOP_NETLIST),$(TOP_SDC)) do-floorplan
	touch $@

$(FLOW_BUILD)/tieq_top/place.done: $(FLOW_BUILD)/tieq_top/place.key $(FLOW_BUILD)/tieq_top/floorplan.done
	$(call flow_orfs,tieq_top,$(TOP_NETLIST),$(TOP_SDC)) do-place
	touch $@

.PHONY: floorplan-top place-top
floorplan-top: $(FLOW_BUILD)/tieq_top/floorplan.done
place-top: $(FLOW_BUILD)/tieq_top/place.done

# Pictures of the placed levels, drawn from their DEF

PICTURE_WIDTH = 1200
SRAM_LEF_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
PICTURE_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(SRAM_LEF_DIR)/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
  $(SRAM_LEF_DIR)/RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
  $(CURDIR)/$(PART_VIEWS_DIR)/tieq_part.lef

# $(1) level, $(2) stage
define flow_def
$(call flow_results,$(1))/$(2).def: $(FLOW_BUILD)/$(1)/place.done
	FLOW_ODB=$(call flow_results,$(1))/$(2).odb FLOW_DEF=$$@ \
	  $(PNR_EXE) -exit flow/scripts/write_def.tcl > $(FLOW_BUILD)/$(1)/$(2)_def.log
endef
$(eval $(call flow_def,tieq_part,3_place))
$(eval $(call flow_def,tieq_top,3_place))

# The partition is drawn by OpenROAD's viewer. At the top's scale the viewer
# leaves out cells of a few pixels, so the top is drawn from its DEF by our
# own script, which also lays the global-route overflow over it.
PART_DEF = $(call flow_results,tieq_part)/3_place.def
$(FLOW_BUILD)/tieq_part/3_place.png: $(PART_DEF)
	cd $(FLOW_BUILD) && FLOW_LEFS="$(PICTURE_LEFS)" FLOW_DEF=$(CURDIR)/$(PART_DEF) \
	  FLOW_PICTURE=$(CURDIR)/$@ FLOW_PICTURE_WIDTH=$(PICTURE_WIDTH) QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -gui -exit $(CURDIR)/flow/scripts/picture.tcl > tieq_part/3_place_picture.log 2>&1
	test -s $@

TOP_DEF = $(call flow_results,tieq_top)/3_place.def
TOP_MAP = $(PYTHON) flow/scripts/placement_map.py --def $(TOP_DEF) \
  --lef $(SRAM_LEF_DIR)/RM_IHPSG13_1P_256x32_c2_bm_bist.lef --lef $(PART_VIEWS_DIR)/tieq_part.lef \
  --cell-lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
$(FLOW_BUILD)/tieq_top/3_place.png: $(TOP_DEF)
	$(TOP_MAP) --width $(PICTURE_WIDTH) --output $@
$(FLOW_BUILD)/tieq_top/3_place_small.png: $(TOP_DEF)
	$(TOP_MAP) --width 600 --output $@
$(FLOW_BUILD)/tieq_top/congestion.png: $(TOP_DEF) $(FLOW_BUILD)/tieq_top/route_estimate.done
	$(TOP_MAP) --report $(subst /results/,/reports/,$(TOP_RESULTS))/route_estimate_congestion.rpt \
	  --width $(PICTURE_WIDTH) --output $@

# The routed top, drawn from its merged GDS; runs/tieq_top_routed.png is a
# copy of this picture
ROUTED_PICTURE = build/pictures/tieq_top_routed.png
$(ROUTED_PICTURE): build/backend/tieq_top/final.done
	mkdir -p $(@D)
	$(PYTHON) flow/scripts/gds_picture.py --gds build/backend/tieq_top/views/final.gds \
	  --layers $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp --width 1200 --output $@

.PHONY: picture-routed
picture-routed: $(ROUTED_PICTURE)

.PHONY: pictures
pictures: $(FLOW_BUILD)/tieq_part/3_place.png $(FLOW_BUILD)/tieq_top/3_place.png \
  $(FLOW_BUILD)/tieq_top/3_place_small.png $(FLOW_BUILD)/tieq_top/congestion.png

# Placed DEF of each level, for the early sign-off checks
$(FLOW_BUILD)/%/placed.def: $(FLOW_BUILD)/%/place.done
	FLOW_ODB=$(call flow_results,$*)/3_place.odb FLOW_DEF=$@ \
	  $(PNR_EXE) -exit flow/scripts/write_def.tcl > $(FLOW_BUILD)/$*/placed_def.log
	test -s $@

.PHONY: placed-def
placed-def: $(FLOW_BUILD)/tieq_part/placed.def $(FLOW_BUILD)/tieq_top/placed.def

# Floorplan and scan check of each placed level

# $(1) level
define flow_check
.PHONY: check-floorplan-$(2)
check-floorplan-$(2): $(FLOW_BUILD)/$(1)/place.done
	FLOW_ODB=$(call flow_results,$(1))/2_floorplan.odb FLOW_AREA=$(FLOW_BUILD)/$(1)/floorplan_area.txt \
	  $(PNR_EXE) -exit flow/scripts/cell_area.tcl > $(FLOW_BUILD)/$(1)/floorplan_area.log 2>&1
	CHECK_LEVEL=$(1) CHECK_ODB=$(call flow_results,$(1))/3_place.odb \
	  CHECK_COUNTS=$(dir $(3))counts.txt CHECK_FLOORPLAN_AREA=$(FLOW_BUILD)/$(1)/floorplan_area.txt \
	  $(PNR_EXE) -exit scripts/check_floorplan.tcl > $(FLOW_BUILD)/$(1)/check_floorplan.log 2>&1; \
	  status=$$$$?; grep -E '^(PASS|FAIL|[0-9]+ passed)' $(FLOW_BUILD)/$(1)/check_floorplan.log; \
	  test $$$$status -eq 0
endef
$(eval $(call flow_check,tieq_part,part,$(PART_NETLIST)))
$(eval $(call flow_check,tieq_top,top,$(TOP_NETLIST)))

.PHONY: check-floorplan
check-floorplan: check-floorplan-part check-floorplan-top

# Global route of the placed top, for the bands' overflow, and the wires at
# the cuts beside the hub

TOP_RESULTS = $(call flow_results,tieq_top)
$(FLOW_BUILD)/tieq_top/route_estimate.done: $(FLOW_BUILD)/tieq_top/route_estimate.key $(FLOW_BUILD)/tieq_top/place.done
	rm -f $(TOP_RESULTS)/route_estimate.guide
	$(call flow_orfs,tieq_top,$(TOP_NETLIST),$(TOP_SDC)) run CORNERS=slow \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/route_estimate.tcl RUN_LOG_NAME_STEM=route_estimate > /dev/null
	test -s $(TOP_RESULTS)/route_estimate.guide
	BAND_ODB=$(TOP_RESULTS)/3_place.odb $(PNR_EXE) -exit flow/scripts/band_wires.tcl \
	  > $(FLOW_BUILD)/tieq_top/band_wires.log 2>&1
	grep '^cut' $(FLOW_BUILD)/tieq_top/band_wires.log
	touch $@

.PHONY: route-estimate-top
route-estimate-top: $(FLOW_BUILD)/tieq_top/route_estimate.done
