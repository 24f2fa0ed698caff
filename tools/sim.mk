# Simulator runs of the project's own benches: reset from unknown and scan shift

SIM_BUILD = $(BUILD)/scripts_sim
SIM_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_TIME_LIMIT = 900
SIM_OPTIONS = --timescale 1ns/1ps --seed 1 --cache $(SIM_BUILD)/cache
SIM_NETLIST_OPTIONS = -nospecify

# Kit models: the cells as libraries, and the two memories with their cores
SIM_CELLS = -v $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  -v $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SIM_MEMORIES_PART = $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
SIM_MEMORIES_TOP = $(SIM_MEMORIES_PART) \
  $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v

# $(1) run, $(2) files, $(3) bench, $(4) options, $(5) level
# A run passes only when the simulator exits 0 and the bench printed its pass
# line, so a crash, a time-out or a bench that never ends is a failure.
define sim_pass
	@mkdir -p $(SIM_BUILD)/$(1)
	@printf '%s\n' $(2) > $(SIM_BUILD)/$(1)/files.f
	@echo "simulating $(1)"
	@timeout $(SIM_TIME_LIMIT) $(SIM_RUN) -f $(SIM_BUILD)/$(1)/files.f $(SIM_OPTIONS) $(4) \
	  --top $(3) > $(SIM_BUILD)/$(1)/sim.log 2>&1; status=$$?; \
	  grep -E '^(RESULT|read|chain|ERROR|RESET-X|SCAN-SHIFT)' $(SIM_BUILD)/$(1)/sim.log | head -40; \
	  test $$status -eq 0 && grep -Eq '^(RESET-X|SCAN-SHIFT) PASS $(5)' $(SIM_BUILD)/$(1)/sim.log
endef

# The same run on a bad input must end in the bench's own failure line
define sim_fail
	@mkdir -p $(SIM_BUILD)/$(1)
	@printf '%s\n' $(2) > $(SIM_BUILD)/$(1)/files.f
	@echo "simulating $(1), which must fail"
	@timeout $(SIM_TIME_LIMIT) $(SIM_RUN) -f $(SIM_BUILD)/$(1)/files.f $(SIM_OPTIONS) $(4) \
	  --top $(3) > $(SIM_BUILD)/$(1)/sim.log 2>&1; status=$$?; \
	  grep -E '^(RESULT|ERROR|RESET-X|SCAN-SHIFT)' $(SIM_BUILD)/$(1)/sim.log | head -6; \
	  test $$status -eq 1 && grep -Eq '^ERROR: .*(RESET-X|SCAN-SHIFT) FAIL $(5)' $(SIM_BUILD)/$(1)/sim.log \
	  && echo "$(1): failed as it must"
endef

# Reset from unknown

RESET_X_PART_NETLIST ?= $(PART_NETLIST)
RESET_X_TOP_NETLIST ?= $(TOP_NETLIST)
RESET_X_PART_BENCH = tests/reset_x/tieq_part_reset_tb.sv
RESET_X_TOP_BENCH = tests/reset_x/tieq_top_reset_tb.sv

.PHONY: reset-x reset-x-rtl reset-x-netlist reset-x-placed reset-x-selftest
reset-x: reset-x-rtl reset-x-netlist

reset-x-rtl:
	$(call sim_pass,reset_x_rtl_part,$(SIM_CELLS) $(SIM_MEMORIES_PART) $(PART_RTL) $(RESET_X_PART_BENCH),tieq_part_reset_tb,,tieq_part)
	$(call sim_pass,reset_x_rtl_top,$(SIM_CELLS) $(SIM_MEMORIES_TOP) $(PART_RTL) $(filter-out $(PART_RTL),$(TOP_RTL)) \
	  $(RESET_X_TOP_BENCH),tieq_top_reset_tb,,tieq_top)

# At the top the partition is a black box, so its own netlist goes under it
reset-x-netlist: $(RESET_X_PART_NETLIST) $(RESET_X_TOP_NETLIST)
	$(call sim_pass,reset_x_netlist_part,$(SIM_CELLS) $(SIM_MEMORIES_PART) $(RESET_X_PART_NETLIST) \
	  rtl/tieq_pkg.sv $(RESET_X_PART_BENCH),tieq_part_reset_tb,$(SIM_NETLIST_OPTIONS),tieq_part)
	$(call sim_pass,reset_x_netlist_top,$(SIM_CELLS) $(SIM_MEMORIES_TOP) $(RESET_X_PART_NETLIST) \
	  $(RESET_X_TOP_NETLIST) $(RESET_X_TOP_BENCH),tieq_top_reset_tb,$(SIM_NETLIST_OPTIONS),tieq_top)

reset-x-placed: $(SIM_BUILD)/tieq_part_place.v $(SIM_BUILD)/tieq_top_place.v
	$(MAKE) --no-print-directory reset-x-netlist \
	  RESET_X_PART_NETLIST=$(SIM_BUILD)/tieq_part_place.v RESET_X_TOP_NETLIST=$(SIM_BUILD)/tieq_top_place.v

# Bad inputs: the reset of a state register of each level is tied off
RESET_X_PART_FAULT = u_lms.wait_valid$$_DFF_PN0_
RESET_X_TOP_FAULT = u_out_merge.out_valid$$_DFFE_PP0P_

reset-x-selftest: $(PART_NETLIST) $(TOP_NETLIST)
	@mkdir -p $(SIM_BUILD)/reset_x_bad
	$(PYTHON) scripts/netlist_fault.py $(PART_NETLIST) $(SIM_BUILD)/reset_x_bad/tieq_part.v --drop-reset '$(RESET_X_PART_FAULT)'
	$(PYTHON) scripts/netlist_fault.py $(TOP_NETLIST) $(SIM_BUILD)/reset_x_bad/tieq_top.v --drop-reset '$(RESET_X_TOP_FAULT)'
	$(call sim_fail,reset_x_bad_part,$(SIM_CELLS) $(SIM_MEMORIES_PART) $(SIM_BUILD)/reset_x_bad/tieq_part.v \
	  rtl/tieq_pkg.sv $(RESET_X_PART_BENCH),tieq_part_reset_tb,$(SIM_NETLIST_OPTIONS),tieq_part)
	$(call sim_fail,reset_x_bad_top,$(SIM_CELLS) $(SIM_MEMORIES_TOP) $(PART_NETLIST) \
	  $(SIM_BUILD)/reset_x_bad/tieq_top.v $(RESET_X_TOP_BENCH),tieq_top_reset_tb,$(SIM_NETLIST_OPTIONS),tieq_top)

# Scan shift on the stitched netlists

SCAN_PART_ODB ?= $(FLOW_BUILD)/tieq_part/results/ihp-sg13g2/tieq_part/base/3_place.odb
SCAN_TOP_ODB ?= $(FLOW_BUILD)/tieq_top/results/ihp-sg13g2/tieq_top/base/3_place.odb
SCAN_PART_NETLIST = $(SIM_BUILD)/tieq_part_place.v
SCAN_TOP_NETLIST = $(SIM_BUILD)/tieq_top_place.v
SCAN_TRACE = $(PYTHON) tests/scan_shift/trace_chains.py
SCAN_BENCH_COMMON = tests/scan_shift/tieq_scan_chain.sv

$(SCAN_PART_NETLIST): $(SCAN_PART_ODB) tests/scan_shift/write_netlist.tcl
	@mkdir -p $(@D)
	SIM_ODB=$< SIM_NETLIST=$@ $(PNR_EXE) -exit tests/scan_shift/write_netlist.tcl > $@.log 2>&1 || { cat $@.log; rm -f $@; exit 1; }

$(SCAN_TOP_NETLIST): $(SCAN_TOP_ODB) tests/scan_shift/write_netlist.tcl
	@mkdir -p $(@D)
	SIM_ODB=$< SIM_NETLIST=$@ $(PNR_EXE) -exit tests/scan_shift/write_netlist.tcl > $@.log 2>&1 || { cat $@.log; rm -f $@; exit 1; }

.PHONY: scan-netlists scan-shift scan-shift-part scan-shift-top scan-shift-selftest
scan-netlists: $(SCAN_PART_NETLIST) $(SCAN_TOP_NETLIST)
scan-shift: scan-shift-part scan-shift-top

scan-shift-part: $(SCAN_PART_NETLIST)
	@mkdir -p $(SIM_BUILD)/scan_part
	$(SCAN_TRACE) $(SCAN_PART_NETLIST) --chains 3 \
	  --report $(SIM_BUILD)/scan_part/chains.txt --include $(SIM_BUILD)/scan_part/chains.svh
	$(call sim_pass,scan_part,$(SIM_CELLS) $(SIM_MEMORIES_PART) $(SCAN_PART_NETLIST) $(SCAN_BENCH_COMMON) \
	  tests/scan_shift/tieq_part_scan_tb.sv,tieq_part_scan_tb,$(SIM_NETLIST_OPTIONS) -I $(SIM_BUILD)/scan_part,tieq_part)

# Chain 3q+c of the top runs through chain c of u_partq, whose length comes
# from the partition's own trace
# SCAN_TOP_DEFINES passes bench defines, such as SCAN_HOLD_PART_RESET for a
# diagnosis of the partitions' reset during shift.
SCAN_TOP_DEFINES ?=
scan-shift-top: $(SCAN_PART_NETLIST) $(SCAN_TOP_NETLIST)
	@mkdir -p $(SIM_BUILD)/scan_part $(SIM_BUILD)/scan_top
	$(SCAN_TRACE) $(SCAN_PART_NETLIST) --chains 3 \
	  --report $(SIM_BUILD)/scan_part/chains.txt --include $(SIM_BUILD)/scan_part/chains.svh
	$(SCAN_TRACE) $(SCAN_TOP_NETLIST) --chains 16 --block tieq_part=$(SIM_BUILD)/scan_part/chains.txt \
	  --block-chains 3 --report $(SIM_BUILD)/scan_top/chains.txt --include $(SIM_BUILD)/scan_top/chains.svh
	$(call sim_pass,scan_top,$(SIM_CELLS) $(SIM_MEMORIES_TOP) $(SCAN_PART_NETLIST) $(SCAN_TOP_NETLIST) \
	  $(SCAN_BENCH_COMMON) tests/scan_shift/tieq_top_scan_tb.sv,tieq_top_scan_tb,$(SIM_NETLIST_OPTIONS) -I $(SIM_BUILD)/scan_top \
	  $(addprefix +define+,$(SCAN_TOP_DEFINES)),tieq_top)

# Bad input: a copy of the partition with chain 1 cut at its middle flop. The
# trace must refuse it, and the shift with the intact lengths must fail.
SCAN_CUT_CHAIN = 1
scan-shift-selftest: scan-shift-part
	@mkdir -p $(SIM_BUILD)/scan_bad
	$(PYTHON) scripts/netlist_fault.py $(SCAN_PART_NETLIST) $(SIM_BUILD)/scan_bad/tieq_part.v \
	  --cut-scan "$$(awk '$$1 == "member" && $$2 == $(SCAN_CUT_CHAIN) { names[n++] = $$4 } END { print names[int(n / 2)] }' $(SIM_BUILD)/scan_part/chains.txt)"
	$(SCAN_TRACE) $(SIM_BUILD)/scan_bad/tieq_part.v --chains 3 \
	  --report $(SIM_BUILD)/scan_bad/chains.txt --include $(SIM_BUILD)/scan_bad/chains.svh; test $$? -eq 1
	cp $(SIM_BUILD)/scan_part/chains.svh $(SIM_BUILD)/scan_bad/chains.svh
	$(call sim_fail,scan_bad,$(SIM_CELLS) $(SIM_MEMORIES_PART) $(SIM_BUILD)/scan_bad/tieq_part.v $(SCAN_BENCH_COMMON) \
	  tests/scan_shift/tieq_part_scan_tb.sv,tieq_part_scan_tb,$(SIM_NETLIST_OPTIONS) -I $(SIM_BUILD)/scan_bad,tieq_part)

# Resets from a random start
# The top starts with every register and memory word drawn at random, in two
# states, and each case is the bench run of that reset at the least lengths.
# With 'smp' the sample domain is still random while hresetn acts, with 'ahb'
# the AHB side while rst_smp_n acts. The bench drives the bus during both
# resets, and the reset check must judge transfers in each.

RESET_RANDOM_BUILD = $(SIM_BUILD)/reset_random
RESET_RANDOM_SEEDS = 1 2 3 4
RESET_RANDOM_CASES = smp:reset_smp ahb:reset_ahb both:reset_both
RESET_RANDOM_RTL ?= $(PART_RTL) $(filter-out $(PART_RTL),$(TOP_RTL))
RESET_RANDOM_BENCH = model/tieq_model.sv tb/tieq_tb.sv tests/reset_random/tieq_reset_check.sv
RESET_RANDOM_OPTIONS = -Itb -nospecify --threads 1 --two-state-module tieq_top +bus_in_reset +period_ns=6.666

# $(1) folder, $(2) sources, $(3) seeds, $(4) cases. Each run passes when the
# simulator exits 0 and both the bench and the reset check print their pass
# line, and the target passes only when every run does.
define reset_random_runs
	@mkdir -p $(1)
	@printf '%s\n' $(SIM_CELLS) $(SIM_MEMORIES_TOP) $(2) $(RESET_RANDOM_BENCH) > $(1)/files.f
	@failed=0; runs=0; \
	for seed in $(3); do \
	  for case in $(4); do \
	    order=$${case%%:*}; test=$${case#*:}; log=$(1)/$$order.$$seed.log; runs=$$((runs + 1)); \
	    timeout $(SIM_TIME_LIMIT) $(SIM_RUN) -f $(1)/files.f $(SIM_OPTIONS) $(RESET_RANDOM_OPTIONS) \
	      --two-state=random:$$seed --top tieq_tb +test=$$test +power_on=$$order +seed=$$seed > $$log 2>&1; \
	    status=$$?; \
	    if test $$status -eq 0 && grep -q '^BENCH PASS' $$log && grep -q '^RESET-CHECK PASS' $$log; then \
	      echo "PASS $$order seed $$seed: $$(grep '^RESET-CHECK [0-9]' $$log)"; \
	    else \
	      failed=$$((failed + 1)); \
	      echo "FAIL $$order seed $$seed (exit $$status), $$log:"; \
	      grep -E 'MISMATCH|BENCH|RESET-CHECK|rror' $$log | head -8 | sed 's/^/  /'; \
	    fi; \
	  done; \
	done; \
	echo "reset-random: $$((runs - failed)) of $$runs runs passed"; \
	test $$failed -eq 0
endef

.PHONY: reset-random reset-random-selftest
reset-random:
	$(call reset_random_runs,$(RESET_RANDOM_BUILD),$(RESET_RANDOM_RTL),$(RESET_RANDOM_SEEDS),$(RESET_RANDOM_CASES))

# Bad inputs, copies of the RTL under the build folder. In the first, CTRL's
# MU_SHIFT keeps its value through reset. In the second, the AHB side ignores
# the sample-domain reset and the control is reset by hresetn instead, so the
# handshake runs on through rst_smp_n. In the third, the AHB slave has no
# reset. Each must fail, the last two in the reset check itself.
RESET_RANDOM_BAD = $(SIM_BUILD)/reset_random_bad

reset-random-selftest:
	@rm -rf $(RESET_RANDOM_BAD)
	@mkdir -p $(RESET_RANDOM_BAD)/lost_reset $(RESET_RANDOM_BAD)/handshake $(RESET_RANDOM_BAD)/slave
	sed "s/mu_shift <= 4'd8;/mu_shift <= mu_shift;/" rtl/tieq_ctrl.sv > $(RESET_RANDOM_BAD)/lost_reset/tieq_ctrl.sv
	test $$(diff rtl/tieq_ctrl.sv $(RESET_RANDOM_BAD)/lost_reset/tieq_ctrl.sv | grep -c '^>') -eq 1
	sed -e 's/\.smp_rst_n  (rst_sync_n)/.smp_rst_n  (1'"'"'b1)/' -e 's/\.rst_n         (rst_sync_n),/.rst_n         (hresetn),/' \
	  rtl/tieq_top.sv > $(RESET_RANDOM_BAD)/handshake/tieq_top.sv
	test $$(diff rtl/tieq_top.sv $(RESET_RANDOM_BAD)/handshake/tieq_top.sv | grep -c '^>') -eq 2
	sed 's/\.hresetn    (hresetn),/.hresetn    (1'"'"'b1),/' rtl/tieq_top.sv > $(RESET_RANDOM_BAD)/slave/tieq_top.sv
	test $$(diff rtl/tieq_top.sv $(RESET_RANDOM_BAD)/slave/tieq_top.sv | grep -c '^>') -eq 1
	$(call reset_random_runs,$(RESET_RANDOM_BAD)/lost_reset,$(subst rtl/tieq_ctrl.sv,$(RESET_RANDOM_BAD)/lost_reset/tieq_ctrl.sv,$(RESET_RANDOM_RTL)),1,smp:reset_smp); test $$? -ne 0
	$(call reset_random_runs,$(RESET_RANDOM_BAD)/handshake,$(subst rtl/tieq_top.sv,$(RESET_RANDOM_BAD)/handshake/tieq_top.sv,$(RESET_RANDOM_RTL)),1,smp:reset_smp); test $$? -ne 0
	grep -q 'taken with OKAY while the sample domain is in reset' $(RESET_RANDOM_BAD)/handshake/smp.1.log
	$(call reset_random_runs,$(RESET_RANDOM_BAD)/slave,$(subst rtl/tieq_top.sv,$(RESET_RANDOM_BAD)/slave/tieq_top.sv,$(RESET_RANDOM_RTL)),1,ahb:reset_ahb); test $$? -ne 0
	grep -q 'hresetn low, but hreadyout' $(RESET_RANDOM_BAD)/slave/ahb.1.log
	@echo "reset-random-selftest: every bad input failed as it must"
