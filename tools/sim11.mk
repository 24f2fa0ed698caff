# Release 1.1: the reset and scan benches of release 1.0 on the ECO'd top
#
# The ECO leaves the partition as it is, so only the top runs again.

# Runs in a folder of their own
ECO_SIM ?= $(BUILD)/eco/sim
ECO_SIM_THREADS = 2
ECO_SIM_OPTIONS = --threads $(ECO_SIM_THREADS) --build-threads $(ECO_SIM_THREADS)

ECO_SIM_TARGETS = eco-reset-x-rtl eco-reset-x-netlist eco-reset-x-routed eco-reset-x-selftest \
  eco-scan-shift eco-scan-shift-selftest
$(ECO_SIM_TARGETS): private SIM_BUILD = $(ECO_SIM)

# Inputs
ECO_SIM_RTL = $(addprefix $(ECO_SRC)/,$(PART_RTL) $(filter-out $(PART_RTL),$(TOP_RTL)))

# The ECO'd layout and the stage that writes it, which is left empty to run
# on a layout already built
ECO_ROUTED_PART = $(PART_VIEWS)/final.v
ECO_ROUTED_TOP ?= $(ECO_VIEWS)/final.v
ECO_ROUTED_AFTER ?= $(ECO_BACKEND)/eco.done

# Reset from unknown
# Release 1.0's bench runs inside a wrapper that also reads ADAPT_MASK back,
# because no output shows the mask until a hit is sent.
ECO_RESET_X_BENCH = $(RESET_X_TOP_BENCH) tests/reset_x/tieq_top_eco_reset_tb.sv

# $(1) run, $(2) the partition's netlist, $(3) the top's
eco_reset_x_pass = $(call sim_pass,$(1),$(SIM_CELLS) $(SIM_MEMORIES_TOP) $(2) $(3) $(ECO_RESET_X_BENCH),tieq_top_eco_reset_tb,$(SIM_NETLIST_OPTIONS) $(ECO_SIM_OPTIONS),tieq_top)
eco_reset_x_fail = $(call sim_fail,$(1),$(SIM_CELLS) $(SIM_MEMORIES_TOP) $(2) $(3) $(ECO_RESET_X_BENCH),tieq_top_eco_reset_tb,$(SIM_NETLIST_OPTIONS) $(ECO_SIM_OPTIONS),tieq_top)

.PHONY: eco-reset-x eco-reset-x-rtl eco-reset-x-netlist eco-reset-x-routed eco-reset-x-selftest
eco-reset-x: eco-reset-x-rtl eco-reset-x-netlist eco-reset-x-routed

eco-reset-x-rtl: $(ECO_SRC)/applied
	$(call sim_pass,reset_x_rtl,$(SIM_CELLS) $(SIM_MEMORIES_TOP) $(ECO_SIM_RTL) $(ECO_RESET_X_BENCH),tieq_top_eco_reset_tb,$(ECO_SIM_OPTIONS),tieq_top)

eco-reset-x-netlist: $(PART_NETLIST) $(ECO_NETLIST)
	$(call eco_reset_x_pass,reset_x_netlist,$(PART_NETLIST),$(ECO_NETLIST))

eco-reset-x-routed: $(PART_BACKEND)/final.done $(ECO_ROUTED_AFTER)
	$(call eco_reset_x_pass,reset_x_routed,$(ECO_ROUTED_PART),$(ECO_ROUTED_TOP))

# Bad inputs: release 1.0's top, which answers ADAPT_MASK with ERROR, and
# copies of the ECO'd netlists with the reset of a mask bit tied off, or of
# release 1.0's output register
ECO_RESET_X_BAD = $(ECO_SIM)/reset_x_bad
ECO_RESET_X_MASK_SYNTH = u_ctrl.adapt_mask[3]$$_DFFE_PP0P_
ECO_RESET_X_MASK_ROUTED = eco_u_ctrl.adapt_mask_3

eco-reset-x-selftest: $(PART_NETLIST) $(TOP_NETLIST) $(ECO_NETLIST) $(PART_BACKEND)/final.done $(ECO_ROUTED_AFTER)
	@mkdir -p $(ECO_RESET_X_BAD)
	$(call eco_reset_x_fail,reset_x_bad/release_1_0,$(PART_NETLIST),$(TOP_NETLIST))
	grep -q '^ERROR: .*ADAPT_MASK after reset: hresp 1' $(ECO_RESET_X_BAD)/release_1_0/sim.log
	$(PYTHON) scripts/netlist_fault.py $(ECO_NETLIST) $(ECO_RESET_X_BAD)/mask_synth.v --drop-reset '$(ECO_RESET_X_MASK_SYNTH)'
	$(call eco_reset_x_fail,reset_x_bad/mask_synth,$(PART_NETLIST),$(ECO_RESET_X_BAD)/mask_synth.v)
	grep -q '^ERROR: .*read of 0x0020: hresp 0 hrdata [0-9a-f]*X' $(ECO_RESET_X_BAD)/mask_synth/sim.log
	$(PYTHON) scripts/netlist_fault.py $(ECO_ROUTED_TOP) $(ECO_RESET_X_BAD)/mask_routed.v --drop-reset '$(ECO_RESET_X_MASK_ROUTED)'
	$(call eco_reset_x_fail,reset_x_bad/mask_routed,$(ECO_ROUTED_PART),$(ECO_RESET_X_BAD)/mask_routed.v)
	grep -q '^ERROR: .*read of 0x0020: hresp 0 hrdata [0-9a-f]*X' $(ECO_RESET_X_BAD)/mask_routed/sim.log
	$(PYTHON) scripts/netlist_fault.py $(ECO_ROUTED_TOP) $(ECO_RESET_X_BAD)/out_valid_routed.v --drop-reset '$(RESET_X_TOP_FAULT)'
	$(call eco_reset_x_fail,reset_x_bad/out_valid_routed,$(ECO_ROUTED_PART),$(ECO_RESET_X_BAD)/out_valid_routed.v)
	grep -q '^ERROR: .*out_valid x' $(ECO_RESET_X_BAD)/out_valid_routed/sim.log

# Scan shift
# The ECO stitched its new flops into the top's chains in the routed
# database, so the trace reads the ECO'd netlist itself, and the partition's
# lengths come from its routed netlist.
ECO_SCAN_NEW_FLOPS = eco_u_ctrl\.adapt_mask_[0-9]+
ECO_SCAN_NEW_COUNT = 8

# $(1) a trace's report, which must hold every new flop on a chain
eco_scan_new = awk '$$1 == "member" && $$4 ~ /^$(ECO_SCAN_NEW_FLOPS)$$/ { count++; print "new flop", $$4, "chain", $$2, "position", $$3 } \
  END { if (count != $(ECO_SCAN_NEW_COUNT)) { print count + 0, "new flops on chains, $(ECO_SCAN_NEW_COUNT) expected"; exit 1 } }' $(1)

# $(1) folder, $(2) the top's netlist
eco_scan_trace = $(SCAN_TRACE) $(2) --chains 16 --block tieq_part=$(ECO_SIM)/scan_part/chains.txt \
  --block-chains 3 --report $(1)/chains.txt --include $(1)/chains.svh

# Files with $(1) the top's netlist, and options with $(1) the folder of chains.svh
eco_scan_files = $(SIM_CELLS) $(SIM_MEMORIES_TOP) $(ECO_ROUTED_PART) $(1) $(SCAN_BENCH_COMMON) tests/scan_shift/tieq_top_scan_tb.sv
eco_scan_options = $(SIM_NETLIST_OPTIONS) $(ECO_SIM_OPTIONS) -I $(1)

.PHONY: eco-scan-shift eco-scan-shift-selftest
eco-scan-shift: $(PART_BACKEND)/final.done $(ECO_ROUTED_AFTER)
	@mkdir -p $(ECO_SIM)/scan_part $(ECO_SIM)/scan_top
	$(SCAN_TRACE) $(ECO_ROUTED_PART) --chains 3 \
	  --report $(ECO_SIM)/scan_part/chains.txt --include $(ECO_SIM)/scan_part/chains.svh
	$(call eco_scan_trace,$(ECO_SIM)/scan_top,$(ECO_ROUTED_TOP))
	$(call eco_scan_new,$(ECO_SIM)/scan_top/chains.txt)
	$(call sim_pass,scan_top,$(call eco_scan_files,$(ECO_ROUTED_TOP)),tieq_top_scan_tb,$(call eco_scan_options,$(ECO_SIM)/scan_top),tieq_top)

# Bad inputs
# A copy of the ECO'd netlist with the middle new flop's scan input tied low
# must be refused by the trace and the count of new flops, and fail the shift
# with the intact lengths. The ECO'd netlist itself must fail with release
# 1.0's lengths.
ECO_SCAN_BAD = $(ECO_SIM)/scan_bad
ECO_SCAN_STALE = $(ECO_SIM)/scan_stale

eco-scan-shift-selftest: eco-scan-shift $(TOP_BACKEND)/final.done
	@mkdir -p $(ECO_SCAN_BAD) $(ECO_SCAN_STALE)
	$(PYTHON) scripts/netlist_fault.py $(ECO_ROUTED_TOP) $(ECO_SCAN_BAD)/tieq_top.v \
	  --cut-scan "$$(awk '$$1 == "member" && $$4 ~ /^$(ECO_SCAN_NEW_FLOPS)$$/ { names[n++] = $$4 } END { print names[int(n / 2)] }' $(ECO_SIM)/scan_top/chains.txt)"
	$(call eco_scan_trace,$(ECO_SCAN_BAD),$(ECO_SCAN_BAD)/tieq_top.v); test $$? -eq 1
	$(call eco_scan_new,$(ECO_SCAN_BAD)/chains.txt); test $$? -eq 1
	cp $(ECO_SIM)/scan_top/chains.svh $(ECO_SCAN_BAD)/chains.svh
	$(call sim_fail,scan_bad,$(call eco_scan_files,$(ECO_SCAN_BAD)/tieq_top.v),tieq_top_scan_tb,$(call eco_scan_options,$(ECO_SCAN_BAD)),tieq_top)
	grep -q '^ERROR: .*pattern found after no number of edges' $(ECO_SCAN_BAD)/sim.log
	$(call eco_scan_trace,$(ECO_SCAN_STALE),$(TOP_VIEWS)/final.v)
	! cmp -s $(ECO_SCAN_STALE)/chains.svh $(ECO_SIM)/scan_top/chains.svh
	$(call sim_fail,scan_stale,$(call eco_scan_files,$(ECO_ROUTED_TOP)),tieq_top_scan_tb,$(call eco_scan_options,$(ECO_SCAN_STALE)),tieq_top)
	grep -q '^ERROR: .*pattern found after [0-9]* edges' $(ECO_SCAN_STALE)/sim.log

# Resets from a random start on the patched sources, with adapt_mask after
# each power-on order as well
ECO_RESET_RANDOM_CASES = $(RESET_RANDOM_CASES) smp:adapt_mask ahb:adapt_mask both:adapt_mask
.PHONY: eco-reset-random
eco-reset-random: $(ECO_SRC)/applied
	$(MAKE) --no-print-directory reset-random SIM_BUILD=$(ECO_SIM) RESET_RANDOM_BUILD=$(ECO_SIM)/reset_random \
	  'RESET_RANDOM_RTL=$(ECO_SIM_RTL)' 'RESET_RANDOM_CASES=$(ECO_RESET_RANDOM_CASES)' \
	  'RESET_RANDOM_BENCH=$(ECO_SRC)/model/tieq_model.sv $(ECO_SRC)/tb/tieq_tb.sv tests/reset_random/tieq_reset_check.sv' \
	  'RESET_RANDOM_OPTIONS=-I$(ECO_SRC)/tb $(filter-out -Itb,$(RESET_RANDOM_OPTIONS))'
