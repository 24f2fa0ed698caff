# Release 1.2: the partition of release 1.1 against release 1.2's, by eqcheck
#
# eqcheck takes a netlist as the second design, so release 1.2 enters as its
# synthesized partition, which make TIEQ_RELEASE=1.2 equiv-part proves equal
# to release 1.2's RTL. The partition's inputs are free, so its outputs must
# agree for any inputs. scan_en is held at 0, the run starts from the
# specification's reset, and every output and memory pin is compared in
# every cycle. Only exit 0 passes: exit 1 (a difference) and exit 2 (no
# answer in the budget) both fail.

EQUIV12 = build/lp/equiv12
EQUIV12_WALL_S ?= 1200
EQUIV12_LIBS = $(CELL_LIB_SLOW) $(MACRO_LIBS_SLOW_PART)
EQUIV12_SETTINGS = $(EQUIV_VERSION) $(SYNTH_VERSION) $(EQUIV12_LIBS) $(EQUIV_THREADS) $(EQUIV12_WALL_S) $(EQUIV_RESET_CYCLES)

# eqcheck refuses a path through a symbolic link
equiv12_real = $(shell readlink -m $(1))

.PHONY: equiv12 equiv12-part equiv12-model
ifeq ($(TIEQ_RELEASE),1.2)
EQUIV12_PART_RTL11 = $(patsubst $(LP_SRC)/%,$(ECO_SRC)/%,$(PART_RTL))
EQUIV12_PART = $(call equiv12_real,$(EQUIV12)/part)

$(EQUIV12)/part/inputs.key: FORCE $(ECO_SRC)/applied $(PART_NETLIST)
	$(call content_key,$@,tools/equiv12.mk tools/equiv_job.py tools/tools.mk $(EQUIV12_PART_RTL11) $(PART_NETLIST),$(EQUIV12_SETTINGS))

$(EQUIV12)/part/pass: $(EQUIV12)/part/inputs.key
	rm -rf $(EQUIV12_PART)/run $@ $(EQUIV12)/part/result.txt
	mkdir -p $(EQUIV12_PART)/run/inputs
	$(SYNTH_EXE) ref --top tieq_part $(addprefix --lib ,$(EQUIV12_LIBS)) --threads $(EQUIV_THREADS) \
	  --findings $(EQUIV12_PART)/run/findings.txt -o $(EQUIV12_PART)/run/inputs/reference.v $(EQUIV12_PART_RTL11) \
	  > $(EQUIV12_PART)/run/reference.log 2>&1 || { tail -20 $(EQUIV12_PART)/run/reference.log; exit 1; }
	cp $(PART_NETLIST) $(EQUIV12_PART)/run/inputs/netlist.v
	$(EQUIV_JOB) job --makefile tools/equiv12.mk --top tieq_part \
	  --reference inputs/reference.v --boxes inputs/reference.v.boxes --netlist inputs/netlist.v \
	  $(addprefix --lib ,$(EQUIV12_LIBS)) --clock clk_smp --reset rst_smp_n --reset-cycles $(EQUIV_RESET_CYCLES) \
	  --constant scan_en=0 --threads $(EQUIV_THREADS) --wall $(EQUIV12_WALL_S) \
	  --report report.json --log eqcheck.log --output $(EQUIV12_PART)/run/job.yaml
	cd $(EQUIV12_PART)/run && start=$$(date +%s) && \
	  { $(EQUIV_RUN) job.yaml > eqcheck.out 2>&1; status=$$?; } && \
	  verdict=$$(grep -m1 'Verdict:' eqcheck.out | sed 's/.*Verdict: //') && \
	  difference=$$(grep -m1 'Found difference for PO:' eqcheck.out | sed 's/.*Found difference for PO: //') && \
	  { echo "reference release 1.1 $(ECO_SRC)"; echo "netlist $(PART_NETLIST)"; echo "exit $$status"; \
	    echo "wall_s $$(( $$(date +%s) - start ))"; echo "verdict $${verdict:-none}"; \
	    echo "difference $${difference:-none}"; } > ../result.txt
	cat $(EQUIV12)/part/result.txt
	@grep -qx 'exit 0' $(EQUIV12)/part/result.txt || { echo "equiv12-part: release 1.1's partition not proved equal to release 1.2's; only exit 0 passes"; exit 1; }
	touch $@

# Second attempt: the memories as registers
# The four history macros give way, in both releases, to the same register
# model, so that the checker sees what they hold instead of their pins, and
# synthesis builds them from registers. Registers that no reset sets (the
# gated hit, stage and write registers) may start from any value after the
# reset, as in the RTL.
EQUIV12_MODEL = tests/equiv/sram_2p_model.sv
EQUIV12_MODEL_BITS = 8192
EQUIV12_MODEL_DIR = $(call equiv12_real,$(EQUIV12)/model)

$(EQUIV12)/model/inputs.key: FORCE $(ECO_SRC)/applied $(LP_SRC)/applied
	$(call content_key,$@,tools/equiv12.mk tools/equiv_job.py tools/tools.mk $(EQUIV12_MODEL) $(EQUIV12_PART_RTL11) $(PART_RTL),$(EQUIV12_SETTINGS) $(EQUIV12_MODEL_BITS))

$(EQUIV12)/model/pass: $(EQUIV12)/model/inputs.key
	rm -rf $(EQUIV12_MODEL_DIR)/run $@ $(EQUIV12)/model/result.txt
	mkdir -p $(EQUIV12_MODEL_DIR)/run/inputs
	$(SYNTH_EXE) ref --top tieq_part --lib $(CELL_LIB_SLOW) --threads $(EQUIV_THREADS) \
	  --findings $(EQUIV12_MODEL_DIR)/run/findings.txt -o $(EQUIV12_MODEL_DIR)/run/inputs/reference.v \
	  $(EQUIV12_MODEL) $(EQUIV12_PART_RTL11) > $(EQUIV12_MODEL_DIR)/run/reference.log 2>&1 \
	  || { tail -20 $(EQUIV12_MODEL_DIR)/run/reference.log; exit 1; }
	$(SYNTH_EXE) --top tieq_part --lib $(CELL_LIB_SLOW) --threads $(EQUIV_THREADS) --same-polarity \
	  --mem-max-bits $(EQUIV12_MODEL_BITS) -o $(EQUIV12_MODEL_DIR)/run/inputs/netlist.v $(EQUIV12_MODEL) $(PART_RTL) \
	  > $(EQUIV12_MODEL_DIR)/run/synth.log 2>&1 || { tail -20 $(EQUIV12_MODEL_DIR)/run/synth.log; exit 1; }
	$(EQUIV_JOB) job --makefile tools/equiv12.mk --top tieq_part \
	  --reference inputs/reference.v --boxes inputs/reference.v.boxes --netlist inputs/netlist.v \
	  --lib $(CELL_LIB_SLOW) --clock clk_smp --reset rst_smp_n --reset-cycles $(EQUIV_RESET_CYCLES) \
	  --constant scan_en=0 --unset-after-reset --threads $(EQUIV_THREADS) --wall $(EQUIV12_WALL_S) \
	  --report report.json --log eqcheck.log --output $(EQUIV12_MODEL_DIR)/run/job.yaml
	cd $(EQUIV12_MODEL_DIR)/run && start=$$(date +%s) && \
	  { $(EQUIV_RUN) job.yaml > eqcheck.out 2>&1; status=$$?; } && \
	  verdict=$$(grep -m1 'Verdict:' eqcheck.out | sed 's/.*Verdict: //') && \
	  difference=$$(grep -m1 'Found difference for PO:' eqcheck.out | sed 's/.*Found difference for PO: //') && \
	  { echo "reference release 1.1 $(ECO_SRC) with $(EQUIV12_MODEL)"; echo "netlist release 1.2 $(LP_SRC) with $(EQUIV12_MODEL)"; \
	    echo "exit $$status"; echo "wall_s $$(( $$(date +%s) - start ))"; echo "verdict $${verdict:-none}"; \
	    echo "difference $${difference:-none}"; } > ../result.txt
	cat $(EQUIV12)/model/result.txt
	@grep -qx 'exit 0' $(EQUIV12)/model/result.txt || { echo "equiv12-model: release 1.1's partition not proved equal to release 1.2's; only exit 0 passes"; exit 1; }
	touch $@

equiv12: equiv12-part equiv12-model
equiv12-part: $(EQUIV12)/part/pass
equiv12-model: $(EQUIV12)/model/pass
else
equiv12 equiv12-part equiv12-model:
	$(LP_MAKE) $@
endif
