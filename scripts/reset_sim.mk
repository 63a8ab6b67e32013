# Reset simulations: four-state, then the sweep of resets across the crossings

RESET_SWEEP ?= short
RESET_SWEEP_JOBS ?= 3

.PHONY: reset-sim reset-sweep

reset-sim:
	BUILD=$(BUILD) scripts/reset_sim.sh
	BUILD=$(BUILD) scripts/reset_sim.sh --selftest

# Reset sweep of the top, then its self-test. RESET_SWEEP=long runs every
# trial on six start states instead of one trial per crossing on two.
reset-sweep:
	BUILD=$(BUILD) JOBS=$(RESET_SWEEP_JOBS) scripts/reset_sim.sh --sweep $(RESET_SWEEP)
	BUILD=$(BUILD) JOBS=$(RESET_SWEEP_JOBS) scripts/reset_sim.sh --sweep-selftest
