# Release 1.1: equivalence of the ECO'd top, by eqcheck

EQUIV11 ?= $(BUILD)/equiv11

# Layouts
# Leave ECO_TOP_AFTER or EQUIV11_FROZEN_AFTER empty to check a layout that is
# already built.
ECO_TOP_VIEWS ?= $(BUILD)/eco/backend/views
ECO_TOP_AFTER ?= $(BUILD)/eco/backend/eco.done
EQUIV11_FROZEN_AFTER ?= $(TOP_BACKEND)/final.done
EQUIV11_NETLIST = $(ECO_TOP_VIEWS)/final.v
EQUIV11_FROZEN = $(TOP_VIEWS)/final.v
EQUIV11_LIBS = $(CELL_LIB_SLOW) $(MACRO_LIBS_SLOW_TOP)
EQUIV11_SETTINGS = $(EQUIV_VERSION) $(SYNTH_VERSION) $(EQUIV11_LIBS) $(EQUIV_THREADS) $(EQUIV_WALL_S) $(EQUIV_RESET_CYCLES)

# eqcheck refuses a path through a symbolic link
equiv11_real = $(shell readlink -m $(1))

# $(1) folder, $(2) netlist: runs the job of $(1)/run and writes $(1)/result.txt
define equiv11_check
	cd $(call equiv11_real,$(1))/run && start=$$(date +%s) && \
	  { $(EQUIV_RUN) job.yaml > eqcheck.out 2>&1; status=$$?; } && \
	  verdict=$$(grep -m1 'Verdict:' eqcheck.out | sed 's/.*Verdict: //') && \
	  { echo "netlist $(2)"; echo "exit $$status"; echo "wall_s $$(( $$(date +%s) - start ))"; \
	    echo "verdict $${verdict:-none}"; } > ../result.txt
	cat $(1)/result.txt
endef

# $(1) folder: only exit 0 passes
equiv11_passed = grep -qx 'exit 0' $(1)/result.txt || { echo "$(1): not proved equal; only exit 0 passes"; exit 1; }

# $(1) folder, $(2) compare point: the run must end with exit 1 and a
# difference at the point
equiv11_refuted = grep -qx 'exit 1' $(1)/result.txt && grep -qF 'Found difference for PO: $(2)' $(1)/run/eqcheck.out \
  || { echo "$(1): no difference found at $(2)"; exit 1; }

# The ECO'd netlist against the patched RTL
# As release 1.0's equiv-top: scan_en held at 0, scan_out taken off both
# designs, partitions and memories compared at their pins, and the patched
# synthesis's stages as hints.
# $(1) folder, $(2) netlist
define equiv11_eco
	rm -rf $(call equiv11_real,$(1))/run $(1)/result.txt
	mkdir -p $(call equiv11_real,$(1))/run/inputs
	cp -r $(ECO_SYNTH)/tieq_top/stages $(call equiv11_real,$(1))/run/inputs/stages
	$(SYNTH_EXE) ref --top tieq_top $(addprefix --lib ,$(EQUIV11_LIBS)) --blackbox tieq_part \
	  --remove-port scan_out --threads $(EQUIV_THREADS) --findings $(call equiv11_real,$(1))/run/findings.txt \
	  -o $(call equiv11_real,$(1))/run/inputs/reference.v $(ECO_TOP_RTL) > $(call equiv11_real,$(1))/run/reference.log 2>&1 \
	  || { tail -20 $(call equiv11_real,$(1))/run/reference.log; exit 1; }
	$(EQUIV_JOB) remove-ports --top tieq_top --remove-port scan_out $(2) $(call equiv11_real,$(1))/run/inputs/netlist.v
	$(EQUIV_JOB) job --makefile tools/equiv11.mk --top tieq_top \
	  --reference inputs/reference.v --boxes inputs/reference.v.boxes --netlist inputs/netlist.v \
	  $(addprefix --lib ,$(EQUIV11_LIBS)) --clock clk_smp --clock hclk --reset rst_smp_n --reset hresetn \
	  --reset-cycles $(EQUIV_RESET_CYCLES) --constant scan_en=0 --unset-after-reset --hints inputs/stages \
	  --threads $(EQUIV_THREADS) --wall $(EQUIV_WALL_S) --report report.json --log eqcheck.log \
	  --output $(call equiv11_real,$(1))/run/job.yaml
	$(call equiv11_check,$(1),$(2))
endef

$(EQUIV11)/eco/inputs.key: FORCE $(ECO_TOP_AFTER) $(ECO_SRC)/applied $(ECO_NETLIST)
	$(call content_key,$@,tools/equiv11.mk tools/equiv_job.py tools/tools.mk $(EQUIV11_NETLIST) $(ECO_TOP_RTL) $(ECO_SYNTH)/tieq_top/stages/*,$(EQUIV11_SETTINGS))

$(EQUIV11)/eco/pass: $(EQUIV11)/eco/inputs.key
	rm -f $@
	$(call equiv11_eco,$(EQUIV11)/eco,$(EQUIV11_NETLIST))
	$(call equiv11_passed,$(EQUIV11)/eco)
	touch $@

# The ECO'd netlist against release 1.0's, where both answer alike
# The wrapper makes every address phase to ID or ADAPT_MASK idle and holds
# scan_en at 0 in both designs, and the mask registers give way to 0 in the
# ECO'd netlist. Registers pair by name, so every register, output other
# than scan_out, and partition and memory pin is compared, from any state.
EQUIV11_WRAPPER = eco/tieq_top_common.v
EQUIV11_MASK = eco_u_ctrl\.adapt_mask_[0-7]
EQUIV11_MASK_BITS = 8

# $(1) folder, $(2) ECO'd netlist
define equiv11_constrained
	rm -rf $(call equiv11_real,$(1))/run $(1)/result.txt
	mkdir -p $(call equiv11_real,$(1))/run/inputs
	cp $(EQUIV11_WRAPPER) $(call equiv11_real,$(1))/run/inputs/wrapper.v
	cp $(EQUIV11_FROZEN) $(call equiv11_real,$(1))/run/inputs/frozen.v
	cp $(SYNTH)/tieq_top/reference.v.boxes $(call equiv11_real,$(1))/run/inputs/boxes.v
	$(EQUIV_JOB) tie-registers --instance '$(EQUIV11_MASK)' --value 0 --expect $(EQUIV11_MASK_BITS) \
	  $(2) $(call equiv11_real,$(1))/run/inputs/eco.v > $(call equiv11_real,$(1))/run/tied.txt
	$(EQUIV_JOB) job --makefile tools/equiv11.mk --top tieq_top_common --wrapper inputs/wrapper.v \
	  --reference inputs/frozen.v --netlist-golden --boxes inputs/boxes.v --netlist inputs/eco.v \
	  $(addprefix --lib ,$(EQUIV11_LIBS)) --clock clk_smp --clock hclk --paired \
	  --threads $(EQUIV_THREADS) --wall $(EQUIV_WALL_S) --report report.json --log eqcheck.log \
	  --output $(call equiv11_real,$(1))/run/job.yaml
	$(call equiv11_check,$(1),$(2))
endef

$(EQUIV11)/constrained/inputs.key: FORCE $(ECO_TOP_AFTER) $(EQUIV11_FROZEN_AFTER) $(TOP_NETLIST)
	$(call content_key,$@,tools/equiv11.mk tools/equiv_job.py tools/tools.mk $(EQUIV11_WRAPPER) $(EQUIV11_NETLIST) $(EQUIV11_FROZEN) $(SYNTH)/tieq_top/reference.v.boxes,$(EQUIV11_SETTINGS) $(EQUIV11_MASK) $(EQUIV11_MASK_BITS))

$(EQUIV11)/constrained/pass: $(EQUIV11)/constrained/inputs.key
	rm -f $@
	$(call equiv11_constrained,$(EQUIV11)/constrained,$(EQUIV11_NETLIST))
	$(call equiv11_passed,$(EQUIV11)/constrained)
	touch $@

.PHONY: equiv-eco equiv-eco-constrained equiv11
equiv11: equiv-eco equiv-eco-constrained
equiv-eco: $(EQUIV11)/eco/pass
equiv-eco-constrained: $(EQUIV11)/constrained/pass

# Both proofs must fail on a copy of the ECO'd netlist in which one start
# cell that the change leaves alone, _11278_ of u_out_merge's fill count, has
# its inputs swapped. Against the RTL the first difference shows at
# out_valid, and with registers paired at the count register itself.
EQUIV11_SELFTEST = $(EQUIV11)/selftest
EQUIV11_SWAP = / _11278_ (/,/;/{s/\.A(/.SWAP(/;s/\.B_N(/.A(/;s/\.SWAP(/.B_N(/}

$(EQUIV11_SELFTEST)/swapped.v: FORCE $(ECO_TOP_AFTER)
	mkdir -p $(@D)
	sed '$(EQUIV11_SWAP)' $(EQUIV11_NETLIST) > $@
	test $$(diff $(EQUIV11_NETLIST) $@ | grep -c '^>') -eq 2

.PHONY: equiv-eco-selftest equiv-eco-constrained-selftest
equiv-eco-selftest: $(EQUIV11_SELFTEST)/swapped.v $(ECO_SRC)/applied $(ECO_NETLIST)
	$(call equiv11_eco,$(EQUIV11_SELFTEST)/eco,$<)
	$(call equiv11_refuted,$(EQUIV11_SELFTEST)/eco,out_valid)

equiv-eco-constrained-selftest: $(EQUIV11_SELFTEST)/swapped.v $(EQUIV11_FROZEN_AFTER) $(TOP_NETLIST)
	$(call equiv11_constrained,$(EQUIV11_SELFTEST)/constrained,$<)
	$(call equiv11_refuted,$(EQUIV11_SELFTEST)/constrained,u_top.u_out_merge.fill_count[0])
