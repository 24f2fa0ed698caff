# Release 1.2: the simulator's options for the patched testbench

ifeq ($(TIEQ_RELEASE),1.2)
override RESET_RANDOM_OPTIONS = -I$(LP_SRC)/tb -nospecify --threads 1 --two-state-module tieq_top +bus_in_reset +period_ns=6.666
endif
