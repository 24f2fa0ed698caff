# Equivalence of each level's netlist with its RTL, by eqcheck

# Only exit 0 writes a level's pass file. Exit 2 (no answer, a budget used up)
# fails like exit 1, because a real fault can end that way too.
EQUIV = $(BUILD)/equiv
EQUIV_JOB = $(PYTHON) tools/equiv_job.py
EQUIV_VERSION := $(shell $(EQUIV_EXE) --version 2>/dev/null)
EQUIV_THREADS ?= 3
EQUIV_WALL_S ?= 1800

# eqcheck refuses a path through a symbolic link, and build is one
EQUIV_ROOT = $(shell readlink -f $(BUILD))/equiv

# The specification's minimum length of rst_smp_n, in clk_smp cycles
EQUIV_RESET_CYCLES = 8

# Netlists under proof
# A netlist other than synthesis's own is taken to hold stitched scan chains:
# scan_en is then held at 0 and scan_out is taken off both designs.
EQUIV_NETLIST_PART ?= $(PART_NETLIST)
EQUIV_NETLIST_TOP ?= $(TOP_NETLIST)
EQUIV_SCAN_PART ?= $(if $(filter $(PART_NETLIST),$(EQUIV_NETLIST_PART)),0,1)
EQUIV_SCAN_TOP ?= $(if $(filter $(TOP_NETLIST),$(EQUIV_NETLIST_TOP)),0,1)

# $(1) level, $(2) netlist, $(3) sources, $(4) libraries, $(5) black boxes,
# $(6) clocks, $(7) resets, $(8) scan, $(9) extra job options
define equiv_level
$(EQUIV)/$(1)/inputs.key: FORCE $(2) $(SYNTH)/$(1)/synth.v
	$$(call content_key,$$@,tools/equiv.mk tools/equiv_job.py tools/tools.mk $(2) $(3) $(4) $(SYNTH)/$(1)/stages/*,$(EQUIV_VERSION) $(SYNTH_VERSION) $(1) $(2) $(3) $(4) $(5) $(6) $(7) $(8) $(9) $(EQUIV_THREADS) $(EQUIV_WALL_S) $(EQUIV_RESET_CYCLES))

$(EQUIV)/$(1)/pass: $(EQUIV)/$(1)/inputs.key
	rm -rf $(EQUIV_ROOT)/$(1)/run $$@ $(EQUIV)/$(1)/result.txt
	mkdir -p $(EQUIV_ROOT)/$(1)/run/inputs
	cp -r $(SYNTH)/$(1)/stages $(EQUIV_ROOT)/$(1)/run/inputs/stages
	$(SYNTH_EXE) ref --top $(1) $(addprefix --lib ,$(4)) $(addprefix --blackbox ,$(5)) \
	  $(if $(filter 1,$(8)),--remove-port scan_out) --threads $(EQUIV_THREADS) \
	  --findings $(EQUIV_ROOT)/$(1)/run/findings.txt \
	  -o $(EQUIV_ROOT)/$(1)/run/inputs/reference.v $(3) > $(EQUIV_ROOT)/$(1)/run/reference.log 2>&1 \
	  || { tail -20 $(EQUIV_ROOT)/$(1)/run/reference.log; exit 1; }
	$(if $(filter 1,$(8)),$(EQUIV_JOB) remove-ports --top $(1) --remove-port scan_out $(2) $(EQUIV_ROOT)/$(1)/run/inputs/netlist.v,cp $(2) $(EQUIV_ROOT)/$(1)/run/inputs/netlist.v)
	$(EQUIV_JOB) job --top $(1) --reference inputs/reference.v --boxes inputs/reference.v.boxes \
	  --netlist inputs/netlist.v $(addprefix --lib ,$(4)) $(addprefix --clock ,$(6)) \
	  $(addprefix --reset ,$(7)) --reset-cycles $(EQUIV_RESET_CYCLES) \
	  $(if $(filter 1,$(8)),--constant scan_en=0) $(9) --hints inputs/stages \
	  --threads $(EQUIV_THREADS) --wall $(EQUIV_WALL_S) \
	  --report report.json --log eqcheck.log --output $(EQUIV_ROOT)/$(1)/run/job.yaml
	cd $(EQUIV_ROOT)/$(1)/run && start=$$$$(date +%s) && \
	  { $(EQUIV_RUN) job.yaml > eqcheck.out 2>&1; status=$$$$?; } && \
	  verdict=$$$$(grep -m1 'Verdict:' eqcheck.out | sed 's/.*Verdict: //') && \
	  { echo "netlist $(2)"; echo "scan $(8)"; echo "exit $$$$status"; \
	    echo "wall_s $$$$(( $$$$(date +%s) - start ))"; echo "verdict $$$${verdict:-none}"; } > result.txt && \
	  cat result.txt && cp result.txt $(CURDIR)/$(EQUIV)/$(1)/result.txt && \
	  if [ $$$$status -ne 0 ]; then echo "$(1): not proved equal (exit $$$$status); only exit 0 passes"; exit 1; fi
	touch $$@
endef

$(eval $(call equiv_level,tieq_part,$(EQUIV_NETLIST_PART),$(PART_RTL),$(CELL_LIB_SLOW) $(MACRO_LIBS_SLOW_PART),,clk_smp,rst_smp_n,$(EQUIV_SCAN_PART),))
$(eval $(call equiv_level,tieq_top,$(EQUIV_NETLIST_TOP),$(TOP_RTL),$(CELL_LIB_SLOW) $(MACRO_LIBS_SLOW_TOP),tieq_part,clk_smp hclk,rst_smp_n hresetn,$(EQUIV_SCAN_TOP),--unset-after-reset))

.PHONY: equiv equiv-part equiv-top
equiv: equiv-part equiv-top
equiv-part: $(EQUIV)/tieq_part/pass
equiv-top: $(EQUIV)/tieq_top/pass
