# Release 1.2: the simulator's options for the patched testbench

ifeq ($(TIEQ_RELEASE),1.2)
override RESET_RANDOM_OPTIONS = -I$(LP_SRC)/tb -nospecify --threads 1 --two-state-module tieq_top +bus_in_reset +period_ns=6.666
endif

# Pin traces of releases 1.1 and 1.2
# Every bench run of both release 1.2 design files runs on release 1.1's
# sources and on release 1.2's, each with the trace monitor, and the
# comparison must find the top's ports and every partition pin alike in
# every cycle. The runs come from the design files, so that a run added
# to the bench is compared too.
TRACE12_THREADS = --threads 1 --build-threads 1
TRACE12_OPTIONS = --timescale 1ns/1ps --seed 1 -nospecify -I$(LP_SRC)/tb $(TRACE12_THREADS)
TRACE12_SELFTEST = $(TRACE12)/selftest

# $(1) file list, $(2) sources: release 1.2's RTL under $(LP_SRC), or a copy
trace12_files = printf '%s\n' $(SIM_CELLS) $(SIM_MEMORIES_TOP) \
  $(patsubst $(LP_SRC)/%,$(2)/%,$(PART_RTL) $(filter-out $(PART_RTL),$(TOP_RTL))) \
  $(TRACE12_BENCH) $(TRACE12_MONITOR) > $(1)

# $(1) file list, $(2) run folder, $(3) cache, with the shell's plusargs.
# The folder gets the streams, the log and the simulator's exit status.
trace12_run = mkdir -p $(2) && rm -f $(2)/*.trace && \
  timeout $(SIM_TIME_LIMIT) $(SIM_RUN) -f $(1) $(TRACE12_OPTIONS) --cache $(3) --top tieq_tb $$plusargs \
    +pin_trace=$(2) > $(2)/sim.log 2>&1; echo $$? > $(2)/exit

.PHONY: trace-compare12 trace-compare12-selftest
ifeq ($(TIEQ_RELEASE),1.2)
trace-compare12: $(ECO_SRC)/applied $(LP_SRC)/applied
	@rm -rf $(TRACE12)/1.1 $(TRACE12)/1.2
	@mkdir -p $(TRACE12)/1.1 $(TRACE12)/1.2
	@$(call trace12_files,$(TRACE12)/1.1/files.f,$(ECO_SRC))
	@$(call trace12_files,$(TRACE12)/1.2/files.f,$(LP_SRC))
	@$(TRACE12_COMPARE) runs $(TRACE12_DESIGNS) > $(TRACE12)/runs.txt
	@while read name plusargs; do \
	  echo "simulating $$name ($$plusargs) on releases 1.1 and 1.2"; \
	  for release in 1.1 1.2; do \
	    { $(call trace12_run,$(TRACE12)/$$release/files.f,$(TRACE12)/$$release/$$name,$(TRACE12)/cache/$$release); } & \
	  done; \
	  wait; \
	done < $(TRACE12)/runs.txt
	@$(TRACE12_COMPARE) compare --names 1.1 1.2 $(TRACE12)/1.1 $(TRACE12)/1.2 $$(cut -d' ' -f1 $(TRACE12)/runs.txt)

# Bad inputs, on the design files' first run: a copy of release 1.2 whose
# wait stage gate lacks its hold term (wait_valid then never clears), and a
# release 1.2 trace cut short. The same run of release 1.2 itself must pass.
TRACE12_FAULT_LINE = assign wait_enable    = hit_valid || wait_valid;
TRACE12_FAULT = assign wait_enable    = hit_valid;

trace-compare12-selftest: $(ECO_SRC)/applied $(LP_SRC)/applied
	@rm -rf $(TRACE12_SELFTEST)
	@mkdir -p $(TRACE12_SELFTEST)/fault/src
	cp -r $(LP_SRC)/rtl $(TRACE12_SELFTEST)/fault/src/
	sed -i 's/$(TRACE12_FAULT_LINE)/$(TRACE12_FAULT)/' $(TRACE12_SELFTEST)/fault/src/rtl/tieq_lms.sv
	test $$(diff $(LP_SRC)/rtl/tieq_lms.sv $(TRACE12_SELFTEST)/fault/src/rtl/tieq_lms.sv | grep -c '^>') -eq 1
	@$(call trace12_files,$(TRACE12_SELFTEST)/1.1.f,$(ECO_SRC))
	@$(call trace12_files,$(TRACE12_SELFTEST)/1.2.f,$(LP_SRC))
	@$(call trace12_files,$(TRACE12_SELFTEST)/fault.f,$(TRACE12_SELFTEST)/fault/src)
	@$(TRACE12_COMPARE) runs $(TRACE12_DESIGNS) > $(TRACE12_SELFTEST)/all_runs.txt
	@head -1 $(TRACE12_SELFTEST)/all_runs.txt > $(TRACE12_SELFTEST)/runs.txt
	@read name plusargs < $(TRACE12_SELFTEST)/runs.txt; \
	  echo "simulating $$name ($$plusargs) on releases 1.1 and 1.2 and on the faulty copy"; \
	  for release in 1.1 1.2 fault; do \
	    { $(call trace12_run,$(TRACE12_SELFTEST)/$$release.f,$(TRACE12_SELFTEST)/$$release/$$name,$(TRACE12_SELFTEST)/cache/$$release); } & \
	  done; \
	  wait
	@name=$$(cut -d' ' -f1 $(TRACE12_SELFTEST)/runs.txt); \
	  $(TRACE12_COMPARE) compare --names 1.1 1.2 $(TRACE12_SELFTEST)/1.1 $(TRACE12_SELFTEST)/1.2 $$name
	@name=$$(cut -d' ' -f1 $(TRACE12_SELFTEST)/runs.txt); \
	  $(TRACE12_COMPARE) compare --names 1.1 fault $(TRACE12_SELFTEST)/1.1 $(TRACE12_SELFTEST)/fault $$name \
	    > $(TRACE12_SELFTEST)/fault.txt; status=$$?; cat $(TRACE12_SELFTEST)/fault.txt; \
	  test $$status -eq 1 && grep -q '^TRACE-COMPARE FAIL: first difference' $(TRACE12_SELFTEST)/fault.txt
	@name=$$(cut -d' ' -f1 $(TRACE12_SELFTEST)/runs.txt); \
	  mkdir -p $(TRACE12_SELFTEST)/cut/$$name && cp $(TRACE12_SELFTEST)/1.2/$$name/* $(TRACE12_SELFTEST)/cut/$$name/ && \
	  head -n -100 $(TRACE12_SELFTEST)/1.2/$$name/u_part2.trace > $(TRACE12_SELFTEST)/cut/$$name/u_part2.trace && \
	  $(TRACE12_COMPARE) compare --names 1.1 cut $(TRACE12_SELFTEST)/1.1 $(TRACE12_SELFTEST)/cut $$name \
	    > $(TRACE12_SELFTEST)/cut.txt; status=$$?; cat $(TRACE12_SELFTEST)/cut.txt; \
	  test $$status -eq 1 && grep -q '^TRACE-COMPARE FAIL: first difference .*stops after cycle [0-9]*, with no end line' $(TRACE12_SELFTEST)/cut.txt
	@echo "trace-compare12-selftest: the faulty copy and the cut trace failed as they must"
else
trace-compare12 trace-compare12-selftest:
	$(LP_MAKE) $@
endif

# Open cycles of every clock gate on the workload, in the own gate bench
# A run passes only on exit 0 with both the bench's and the gate bench's
# pass lines, since the gate bench reports from a final block, after which
# Verilator exits 0 on an error.
GATES12 = build/lp/gates
GATES12_OPTIONS = --timescale 1ns/1ps --seed 1 -nospecify -I$(LP_SRC)/tb --threads 1 --build-threads 2

# $(1) folder, $(2) sources: release 1.2's RTL under $(LP_SRC), or a copy
define gates12_run
	@mkdir -p $(1)
	@printf '%s\n' $(SIM_CELLS) $(SIM_MEMORIES_TOP) \
	  $(patsubst $(LP_SRC)/%,$(2)/%,$(PART_RTL) $(filter-out $(PART_RTL),$(TOP_RTL))) \
	  $(TRACE12_BENCH) $(LP_SRC)/tb/tieq_gate_tb.sv > $(1)/files.f
	@echo "simulating the gate bench in $(1)"
	@timeout $(SIM_TIME_LIMIT) $(SIM_RUN) -f $(1)/files.f $(GATES12_OPTIONS) --cache $(1)/cache --top tieq_gate_tb \
	  +test=workload +period_ns=6.666 > $(1)/sim.log 2>&1; echo $$? > $(1)/exit
	@grep -E '^(GATES|BENCH)|GATES FAIL' $(1)/sim.log | tail -4
endef
gates12_passed = test "$$(cat $(1)/exit)" -eq 0 && grep -q '^BENCH PASS' $(1)/sim.log && grep -q '^GATES PASS' $(1)/sim.log

.PHONY: gate-cycles12 gate-cycles12-selftest
ifeq ($(TIEQ_RELEASE),1.2)
gate-cycles12: $(LP_SRC)/applied
	$(call gates12_run,$(GATES12)/rtl,$(LP_SRC))
	@$(call gates12_passed,$(GATES12)/rtl)

# Bad input: a copy whose wait stage gate is forced open, which no port shows
GATES12_FAULT_LINE = assign wait_enable    = hit_valid || wait_valid;
GATES12_FAULT = assign wait_enable    = 1'b1;
gate-cycles12-selftest: $(LP_SRC)/applied
	rm -rf $(GATES12)/forced_open
	mkdir -p $(GATES12)/forced_open/src
	cp -r $(LP_SRC)/rtl $(GATES12)/forced_open/src/
	sed -i "s/$(GATES12_FAULT_LINE)/$(GATES12_FAULT)/" $(GATES12)/forced_open/src/rtl/tieq_lms.sv
	test $$(diff $(LP_SRC)/rtl/tieq_lms.sv $(GATES12)/forced_open/src/rtl/tieq_lms.sv | grep -c '^>') -eq 1
	$(call gates12_run,$(GATES12)/forced_open,$(GATES12)/forced_open/src)
	! { $(call gates12_passed,$(GATES12)/forced_open); }
	grep -q 'GATES FAIL' $(GATES12)/forced_open/sim.log
	@echo "gate-cycles12-selftest: the forced-open gate failed as it must"
else
gate-cycles12 gate-cycles12-selftest:
	$(LP_MAKE) $@
endif
