# Back end of the partition, from its placed database to the views for the top
#
# Keys work as in flow.mk. The placed database is copied into a folder of its
# own, so that a new placement only takes effect through the import stage.

BACKEND_BUILD = build/backend

# Parasitics of a routed level at each corner, each with its own rules
# $(1) routed database, $(2) folder of the SPEF files
define extract_corners
	for corner in slow typ fast; do \
	  PLATFORM_DIR=$(PLATFORM_DIR) FLOW_SCRIPTS=$(CURDIR)/flow/scripts \
	  EXTRACT_ODB=$(1) EXTRACT_SPEF=$(2)/final_$$corner.spef RCX_RULES=$(CURDIR)/$(RC_DIR)/$$corner.rules \
	    $(PNR_EXE) -threads $(BACKEND_CORES) -exit flow/scripts/extract_corner.tcl > $(2)/extract_$$corner.log 2>&1 \
	    || { tail -5 $(2)/extract_$$corner.log; exit 1; }; \
	  test -s $(2)/final_$$corner.spef || exit 1; \
	done
endef
BACKEND_CORES ?= 4

# Parasitics of each corner, $(1) a level's views and $(2) the corner
VIEW_CORNERS = slow typ fast
corner_spef = $(1)/final_$(2).spef

PART_BACKEND ?= $(BACKEND_BUILD)/tieq_part
PART_BACKEND_RESULTS = $(PART_BACKEND)/results/ihp-sg13g2/tieq_part/base
PART_VIEWS = $(PART_BACKEND)/views
PART_PLACED = $(FLOW_BUILD)/tieq_part/results/ihp-sg13g2/tieq_part/base

PART_BACKEND_CONFIG = flow/tieq_part/backend.mk
part_backend_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(PART_BACKEND_CONFIG) \
  WORK_HOME=$(CURDIR)/$(PART_BACKEND) \
  FLOW_NETLIST=$(CURDIR)/$(PART_NETLIST) FLOW_SDC=$(CURDIR)/$(PART_BACKEND)/flow.sdc \
  PART_BUDGET_SDC=$(CURDIR)/$(PART_BACKEND)/flow.sdc \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(BACKEND_CORES) OR_SEED=1 \
  RCX_RULES=$(RC_RULES) YOSYS_EXE=/bin/false $(PART_BACKEND_ARGS)

# $(1) stage, $(2) files, $(3) key of the stage before
define backend_key
$(PART_BACKEND)/$(1).key: FORCE $(2) $(3)
	@mkdir -p $$(dir $$@)
	@{ echo "$(2)"; sha256sum $(2) $(3); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call backend_key,import,$(PART_PLACED)/3_place.odb $(PART_PLACED)/3_place.sdc $(PART_SDC)))
PART_CTS_FILES = flow/tieq_part/config.mk flow/tieq_part/backend.mk flow/scripts/part_cts.tcl
PART_GRT_FILES = flow/scripts/part_route_global.tcl flow/scripts/part_port_diodes.tcl $(FLOW_COMMON)
$(eval $(call backend_key,cts,$(PART_CTS_FILES),$(PART_BACKEND)/import.key))
$(eval $(call backend_key,grt,$(PART_GRT_FILES),$(PART_BACKEND)/cts.key))
$(eval $(call backend_key,route,tools/routed_repair.tcl,$(PART_BACKEND)/grt.key))
$(eval $(call backend_key,final,flow/scripts/extract_corner.tcl $(RC_DIR)/typ.rules $(RC_DIR)/fast.rules,$(PART_BACKEND)/route.key))
$(eval $(call backend_key,views,flow/scripts/part_views.tcl,$(PART_BACKEND)/final.key))

# Placed database
$(PART_PLACED)/3_place.odb $(PART_PLACED)/3_place.sdc: $(FLOW_BUILD)/tieq_part/place.done ;

$(PART_BACKEND)/import.done: $(PART_BACKEND)/import.key $(FLOW_BUILD)/tieq_part/place.done
	mkdir -p $(PART_BACKEND_RESULTS)
	cp $(PART_PLACED)/3_place.odb $(PART_PLACED)/3_place.sdc $(PART_BACKEND_RESULTS)/
	cp $(PART_SDC) $(PART_BACKEND)/flow.sdc
	touch $@

# Clock tree
$(PART_BACKEND)/cts.done: $(PART_BACKEND)/cts.key $(PART_BACKEND)/import.done
	$(part_backend_orfs) do-cts
	touch $@

# Global route, with the input diodes and antenna repair
$(PART_BACKEND)/grt.done: $(PART_BACKEND)/grt.key $(PART_BACKEND)/cts.done
	$(part_backend_orfs) do-grt
	touch $@

# Detailed route, antenna repair and fillers
$(PART_BACKEND)/route.done: $(PART_BACKEND)/route.key $(PART_BACKEND)/grt.done
	$(part_backend_orfs) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# Final report, extraction and GDS
$(PART_BACKEND)/final.done: $(PART_BACKEND)/final.key $(PART_BACKEND)/route.done
	$(part_backend_orfs) do-finish
	$(part_backend_orfs) do-gds
	mkdir -p $(PART_VIEWS)
	cp $(PART_BACKEND_RESULTS)/6_final.def $(PART_VIEWS)/final.def
	cp $(PART_BACKEND_RESULTS)/6_final.gds $(PART_VIEWS)/final.gds
	cp $(PART_BACKEND_RESULTS)/6_final.v $(PART_VIEWS)/final.v
	cp $(PART_BACKEND_RESULTS)/6_final.spef $(PART_VIEWS)/final.spef
	$(call extract_corners,$(PART_BACKEND_RESULTS)/6_final.odb,$(PART_VIEWS))
	touch $@

# One session a corner, so that each timing model has its own corner's delays
$(PART_BACKEND)/views.done: $(PART_BACKEND)/views.key $(PART_BACKEND)/final.done
	sed '/set_driving_cell/d' $(PART_BACKEND_RESULTS)/6_final.sdc > $(PART_VIEWS)/views.sdc
	rm -f $(PART_VIEWS)/tieq_part.lef $(PART_VIEWS)/tieq_part_*.lib
	for corner in fast typ slow; do \
	  $(part_backend_orfs) run CORNERS=$$corner \
	    RUN_SCRIPT=$(CURDIR)/flow/scripts/part_views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    VIEWS_SDC=$(CURDIR)/$(PART_VIEWS)/views.sdc VIEWS_DIR=$(CURDIR)/$(PART_VIEWS) \
	    VIEWS_SPEF=$(CURDIR)/$(PART_VIEWS)/final_$$corner.spef > /dev/null || exit 1; \
	  test -s $(PART_VIEWS)/tieq_part_$$corner.lib || exit 1; \
	done
	test -s $(PART_VIEWS)/tieq_part.lef
	touch $@

.PHONY: import-part cts-part grt-part route-part final-part views-part
import-part: $(PART_BACKEND)/import.done
cts-part: $(PART_BACKEND)/cts.done
grt-part: $(PART_BACKEND)/grt.done
route-part: $(PART_BACKEND)/route.done
final-part: $(PART_BACKEND)/final.done
views-part: $(PART_BACKEND)/views.done

# Back end of the top, from its placed database to the files for sign-off

TOP_BACKEND ?= $(BACKEND_BUILD)/tieq_top
TOP_BACKEND_RESULTS = $(TOP_BACKEND)/results/ihp-sg13g2/tieq_top/base
TOP_VIEWS = $(TOP_BACKEND)/views
TOP_PLACED = $(FLOW_BUILD)/tieq_top/results/ihp-sg13g2/tieq_top/base

TOP_BACKEND_CONFIG = flow/tieq_top/backend.mk
top_backend_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(TOP_BACKEND_CONFIG) \
  WORK_HOME=$(CURDIR)/$(TOP_BACKEND) \
  FLOW_NETLIST=$(CURDIR)/$(TOP_NETLIST) FLOW_SDC=$(CURDIR)/$(TOP_BACKEND)/flow.sdc \
  TOP_BUDGET_SDC=$(CURDIR)/$(TOP_BACKEND)/flow.sdc \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(BACKEND_CORES) OR_SEED=1 \
  RCX_RULES=$(RC_RULES) YOSYS_EXE=/bin/false $(TOP_BACKEND_ARGS)

# $(1) stage, $(2) files, $(3) key of the stage before
define top_backend_key
$(TOP_BACKEND)/$(1).key: FORCE $(2) $(3)
	@mkdir -p $$(dir $$@)
	@{ echo "$(2)"; sha256sum $(2) $(3); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call top_backend_key,import,$(TOP_PLACED)/3_place.odb $(TOP_PLACED)/3_place.sdc $(TOP_SDC)))
TOP_CTS_FILES = flow/tieq_top/config.mk flow/tieq_top/backend.mk flow/scripts/top_cts.tcl
TOP_GRT_FILES = flow/scripts/top_route_global.tcl flow/scripts/top_block_diodes.tcl flow/scripts/top_route_again.tcl \
  $(FLOW_COMMON)
$(eval $(call top_backend_key,cts,$(TOP_CTS_FILES),$(TOP_BACKEND)/import.key))
$(eval $(call top_backend_key,grt,$(TOP_GRT_FILES),$(TOP_BACKEND)/cts.key))
$(eval $(call top_backend_key,route,tools/routed_repair.tcl,$(TOP_BACKEND)/grt.key))
$(eval $(call top_backend_key,final,flow/scripts/extract_corner.tcl $(RC_DIR)/typ.rules $(RC_DIR)/fast.rules,$(TOP_BACKEND)/route.key))
$(eval $(call top_backend_key,views,flow/scripts/top_views.tcl scripts/check_abstract.tcl $(TOP_CONSTRAINTS),$(TOP_BACKEND)/final.key))

# Placed database
$(TOP_PLACED)/3_place.odb $(TOP_PLACED)/3_place.sdc: $(FLOW_BUILD)/tieq_top/place.done ;

$(TOP_BACKEND)/import.done: $(TOP_BACKEND)/import.key $(FLOW_BUILD)/tieq_top/place.done
	mkdir -p $(TOP_BACKEND_RESULTS)
	cp $(TOP_PLACED)/3_place.odb $(TOP_PLACED)/3_place.sdc $(TOP_BACKEND_RESULTS)/
	cp $(TOP_SDC) $(TOP_BACKEND)/flow.sdc
	touch $@

# Clock tree
$(TOP_BACKEND)/cts.done: $(TOP_BACKEND)/cts.key $(TOP_BACKEND)/import.done
	$(top_backend_orfs) do-cts
	touch $@

# Global route, with the diodes at the partitions' pins and antenna repair
$(TOP_BACKEND)/grt.done: $(TOP_BACKEND)/grt.key $(TOP_BACKEND)/cts.done
	$(top_backend_orfs) do-grt
	touch $@

# Detailed route, antenna repair and fillers
$(TOP_BACKEND)/route.done: $(TOP_BACKEND)/route.key $(TOP_BACKEND)/grt.done
	$(top_backend_orfs) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# Final report, extraction, and the GDS with the partitions and memories merged
$(TOP_BACKEND)/final.done: $(TOP_BACKEND)/final.key $(TOP_BACKEND)/route.done
	$(top_backend_orfs) do-finish
	$(top_backend_orfs) do-gds
	mkdir -p $(TOP_VIEWS)
	cp $(TOP_BACKEND_RESULTS)/6_final.def $(TOP_VIEWS)/final.def
	cp $(TOP_BACKEND_RESULTS)/6_final.gds $(TOP_VIEWS)/final.gds
	cp $(TOP_BACKEND_RESULTS)/6_final.v $(TOP_VIEWS)/final.v
	cp $(TOP_BACKEND_RESULTS)/6_final.spef $(TOP_VIEWS)/final.spef
	$(call extract_corners,$(TOP_BACKEND_RESULTS)/6_final.odb,$(TOP_VIEWS))
	touch $@

# Views for the chip, one session a corner as for the partition, in the
# functional mode from constraints without their driving cells
$(TOP_BACKEND)/views.done: $(TOP_BACKEND)/views.key $(TOP_BACKEND)/final.done
	{ echo "# Generated by make from $(TOP_CONSTRAINTS) for the views; do not edit"; \
	  echo "set ::env(TIEQ_MODE) func"; sed '/set_driving_cell/d' $(TOP_CONSTRAINTS); } > $(TOP_VIEWS)/views.sdc
	rm -f $(TOP_VIEWS)/tieq_top.lef $(TOP_VIEWS)/tieq_top_*.lib
	for corner in $(VIEW_CORNERS); do \
	  $(top_backend_orfs) run CORNERS=$$corner \
	    RUN_SCRIPT=$(CURDIR)/flow/scripts/top_views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    VIEWS_SDC=$(CURDIR)/$(TOP_VIEWS)/views.sdc VIEWS_DIR=$(CURDIR)/$(TOP_VIEWS) \
	    VIEWS_SPEF=$(CURDIR)/$(call corner_spef,$(TOP_VIEWS),$$corner) > /dev/null || exit 1; \
	  test -s $(TOP_VIEWS)/tieq_top_$$corner.lib || exit 1; \
	done
	$(MAKE) --no-print-directory check-abstract
	touch $@

.PHONY: import-top cts-top grt-top route-top final-top views-top
import-top: $(TOP_BACKEND)/import.done
cts-top: $(TOP_BACKEND)/cts.done
grt-top: $(TOP_BACKEND)/grt.done
route-top: $(TOP_BACKEND)/route.done
final-top: $(TOP_BACKEND)/final.done
views-top: $(TOP_BACKEND)/views.done

# The top's abstract against its routed DEF
ABSTRACT_CHECK = $(BUILD)/abstract_check
abstract_check = env FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) \
  CHECK_DEF=$(TOP_VIEWS)/final.def CHECK_PART_LEF=$(PART_VIEWS)/tieq_part.lef CHECK_LEF=$(1) \
  $(PNR_EXE) -exit -threads $(BACKEND_CORES) scripts/check_abstract.tcl

.PHONY: check-abstract check-abstract-selftest
check-abstract:
	mkdir -p $(ABSTRACT_CHECK)
	$(call abstract_check,$(TOP_VIEWS)/tieq_top.lef) > $(ABSTRACT_CHECK)/check.log 2>&1; \
	  grep -E '^(fault|ABSTRACT-CHECK)' $(ABSTRACT_CHECK)/check.log || tail -5 $(ABSTRACT_CHECK)/check.log; \
	  grep -q '^ABSTRACT-CHECK PASS' $(ABSTRACT_CHECK)/check.log

# The check must fail on the abstract without its VSS pin, and on one
# without the TopMetal1 obstruction
check-abstract-selftest:
	mkdir -p $(ABSTRACT_CHECK)/selftest
	sed '/^  PIN VSS$$/,/^  END VSS$$/d' $(TOP_VIEWS)/tieq_top.lef > $(ABSTRACT_CHECK)/selftest/no_supply.lef
	sed '/^    LAYER TopMetal1 ;$$/{N;d}' $(TOP_VIEWS)/tieq_top.lef > $(ABSTRACT_CHECK)/selftest/open_layer.lef
	for bad in no_supply open_layer; do \
	  $(call abstract_check,$(ABSTRACT_CHECK)/selftest/$$bad.lef) > $(ABSTRACT_CHECK)/selftest/$$bad.log 2>&1; \
	  test $$? -ne 0 || exit 1; \
	  grep -E '^(fault|ABSTRACT-CHECK)' $(ABSTRACT_CHECK)/selftest/$$bad.log | head -3; \
	  grep -q '^ABSTRACT-CHECK FAIL' $(ABSTRACT_CHECK)/selftest/$$bad.log || exit 1; \
	done
