# Release 2.0: the simulator's runs of the gate bench and of the design's assertions

# Resets from a random start, on the patched bench at release 2.0's periods
ifeq ($(TIEQ_RELEASE),2.0)
override RESET_RANDOM_OPTIONS = -I$(G14_SRC)/tb -nospecify --threads 1 --two-state-module tieq_top +bus_in_reset \
  +period_ns=5.714 +hclk_period_ns=13.333
endif

# Open cycles of every clock gate on the workload, in the own gate bench, at
# release 2.0's clock periods. A run passes only on exit 0 with both the
# bench's and the gate bench's pass lines, since the gate bench reports from a
# final block, after which Verilator exits 0 on an error.
GATES20 = build/g14/gates
GATES20_BENCH = $(G14_SRC)/model/tieq_model.sv $(G14_SRC)/tb/tieq_tb.sv
GATES20_OPTIONS = --timescale 1ns/1ps --seed 1 -nospecify -I$(G14_SRC)/tb --threads 1 --build-threads 2
GATES20_PERIODS = +period_ns=5.714 +hclk_period_ns=13.333

# $(1) folder, $(2) sources: release 2.0's RTL under $(G14_SRC), or a copy,
# $(3) bench top, $(4) plusargs
define sim20_run
	@mkdir -p $(1)
	@printf '%s\n' $(SIM_CELLS) $(SIM_MEMORIES_TOP) \
	  $(patsubst $(G14_SRC)/%,$(2)/%,$(PART_RTL) $(filter-out $(PART_RTL),$(TOP_RTL))) \
	  $(GATES20_BENCH) $(G14_SRC)/tb/tieq_gate_tb.sv > $(1)/files.f
	@echo "simulating $(3) $(4) in $(1)"
	@timeout $(SIM_TIME_LIMIT) $(SIM_RUN) -f $(1)/files.f $(GATES20_OPTIONS) --cache $(1)/cache --top $(3) \
	  $(4) $(GATES20_PERIODS) > $(1)/sim.log 2>&1; echo $$? > $(1)/exit
	@grep -E '^(GATES|BENCH)|GATES FAIL|^ERROR' $(1)/sim.log | tail -4
endef
gates20_passed = test "$$(cat $(1)/exit)" -eq 0 && grep -q '^BENCH PASS' $(1)/sim.log && grep -q '^GATES PASS' $(1)/sim.log

# $(1) folder, $(2) file under rtl/, $(3) sed script. The copy must differ
# from release 2.0's sources in exactly one line.
define sim20_fault
	rm -rf $(1)
	mkdir -p $(1)/src
	cp -r $(G14_SRC)/rtl $(1)/src/
	sed -i "$(3)" $(1)/src/rtl/$(2)
	test $$(diff $(G14_SRC)/rtl/$(2) $(1)/src/rtl/$(2) | grep -c '^>') -eq 1
endef

.PHONY: gate-cycles20 gate-cycles20-selftest assertions20-selftest
ifeq ($(TIEQ_RELEASE),2.0)
gate-cycles20: $(G14_SRC)/applied
	$(call sim20_run,$(GATES20)/rtl,$(G14_SRC),tieq_gate_tb,+test=workload)
	@$(call gates20_passed,$(GATES20)/rtl)

# Bad input: a copy whose gate of the bank's read register is forced open.
# The register then also loads in the middle cycle of each read, which no
# port shows in simulation.
GATES20_FAULT = s/\.enable      (rd_wait),/.enable      (1'b1),/
gate-cycles20-selftest: $(G14_SRC)/applied
	$(call sim20_fault,$(GATES20)/forced_open,tieq_profile_bank.sv,$(GATES20_FAULT))
	$(call sim20_run,$(GATES20)/forced_open,$(GATES20)/forced_open/src,tieq_gate_tb,+test=workload)
	! { $(call gates20_passed,$(GATES20)/forced_open); }
	grep -q 'GATES FAIL.*u_profile_bank.u_read_gate' $(GATES20)/forced_open/sim.log
	@echo "gate-cycles20-selftest: the forced-open gate failed as it must"

# Bad inputs for the assertions of the bank's two-cycle read and of the return
# slots: a copy whose bank keeps a read's enables high for a second cycle, on
# the workload, and one in which a partition's return strobe lasts a second
# cycle after every error that steps the taps, on the run relock, whose port
# checks pass on it. Each run must end with the simulator's exit status 1 and
# the assertions' messages.
ASSERT20 = build/g14/assertions
ASSERT20_HELD = /(word_complete) begin/,/^  end$$/ s/req_enable <= '0;/req_enable <= rd_valid ? '0 : req_enable \& {6{!req_write}};/
ASSERT20_DOUBLED = s/ret_valid <= error_valid || readout_valid;/ret_valid <= error_valid || readout_valid || product_update;/

assertions20-selftest: $(G14_SRC)/applied
	$(call sim20_fault,$(ASSERT20)/enable_held,tieq_profile_bank.sv,$(ASSERT20_HELD))
	$(call sim20_run,$(ASSERT20)/enable_held,$(ASSERT20)/enable_held/src,tieq_tb,+test=workload)
	test "$$(cat $(ASSERT20)/enable_held/exit)" -eq 1
	grep -q 'bank read: another access sampled at edge R+2' $(ASSERT20)/enable_held/sim.log
	grep -q 'bank read: a macro that was read is enabled again at edge R+2' $(ASSERT20)/enable_held/sim.log
	grep -q 'bank read: the read register does not load at edge R+3 alone' $(ASSERT20)/enable_held/sim.log
	grep -q 'bank read: address or write data changed in cycle R+1' $(ASSERT20)/enable_held/sim.log
	$(call sim20_fault,$(ASSERT20)/strobe_doubled,tieq_lms.sv,$(ASSERT20_DOUBLED))
	$(call sim20_run,$(ASSERT20)/strobe_doubled,$(ASSERT20)/strobe_doubled/src,tieq_tb,+test=relock)
	test "$$(cat $(ASSERT20)/strobe_doubled/exit)" -eq 1
	grep -q 'two returns on the west return bus in one cycle' $(ASSERT20)/strobe_doubled/sim.log
	grep -q 'two returns on the east return bus in one cycle' $(ASSERT20)/strobe_doubled/sim.log
	grep -q "two errors reach the error monitor's squarer in one cycle" $(ASSERT20)/strobe_doubled/sim.log
	@echo "assertions20-selftest: both bad copies failed their assertions as they must"
else
gate-cycles20 gate-cycles20-selftest assertions20-selftest:
	$(G14_MAKE) $@
endif
