# Simulator commands of the project checks

POPPY ?= poppy

# Run a testbench in four states: file list, top, seed, plusargs, log
four_state_sim = $(POPPY) sim -f $(1) --top $(2) --seed $(3) --threads $(CHECK_THREADS) \
	--build-threads $(CHECK_THREADS) $(4) > $(5) 2>&1
