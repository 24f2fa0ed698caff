# Tool names and fixed options, for the root Makefile and the flow

SYNTH_EXE ?= gatesyn
PNR_EXE ?= $(shell command -v laypnr)
SIM_EXE ?= poppy
EQUIV_EXE ?= eqcheck

# OpenROAD-flow-scripts calls the router by this name
OPENROAD_EXE ?= $(PNR_EXE)

# Synthesis
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_THREADS ?= 4
SYNTH_RUN = $(SYNTH_EXE) $(SYNTH_SCRIPT)
SYNTH_VERSION := $(shell $(SYNTH_EXE) --version 2>/dev/null)

# Simulation and equivalence
SIM_RUN = $(SIM_EXE) sim
EQUIV_RUN = $(EQUIV_EXE) --config

# The team's tools must be installed
.PHONY: check-tools
check-tools:
	@for tool in gatesyn laypnr poppy eqcheck; do \
	  command -v $$tool > /dev/null || { echo "tool missing: $$tool"; exit 1; }; \
	done

# Extraction settings that the flow's layer script sources at every stage
EXTRACTION_SETUP_FILE = tools/extraction.tcl
export EXTRACTION_SETUP = $(CURDIR)/$(EXTRACTION_SETUP_FILE)
