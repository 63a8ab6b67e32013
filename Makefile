# dolerite-mvr build and checks

SHELL := /bin/bash
BUILD := build
PYTHON ?= python3
SIGNOFF ?= signoff

.PHONY: help ci ci-link ci-top ci-xbar ci-flow ci-early ci-floorplan cases check-cases model signoff

help:
	@echo "make ci         the checks that CI runs (about 20 minutes)"
	@echo "make model      the Murphi model of the buffer handshake (needs rumur)"
	@echo "make cases      regenerate the bench inputs in tests/cases from the model"
	@echo "make signoff    rebuild every level and run the whole sign-off"
	@echo "make reset-sweep  reset sweep of the top (RESET_SWEEP=long for every trial)"
	@echo "make trunk-table TRUNK_RUN=NAME  write doc/trunk_taps.rst from the top's last clock check"

-include flow/flow.mk
include scripts/reset_sim.mk scripts/scan_sim.mk scripts/clock_check.mk scripts/flat_timing.mk \
    scripts/idle_power.mk scripts/tm2_spacing.mk scripts/handoff.mk scripts/gate_enable_timing.mk

# Run the partition's and the top's benches, mutants and coverage
ci-link:
	$(SIGNOFF) run signoff/mvr_link.toml -j 4 --only lock,design,bench,mutants,coverage --out $(BUILD)/ci/link_function

ci-top:
	$(SIGNOFF) run signoff/mvr_top.toml -j 4 --only lock,design,bench,mutants,coverage --out $(BUILD)/ci/top_function

# Measure the crossbar's access rate
ci-xbar:
	$(MAKE) -C tests/xbar

# Regenerate the bench inputs and compare them with the committed ones
check-cases: cases
	git diff --exit-code --stat -- tests/cases

cases:
	$(PYTHON) model/gen_link_cases.py
	$(PYTHON) model/gen_top_cases.py
	$(PYTHON) tb/link/gen_partial_rows.py

model:
	model/murphi/run_model.sh
	model/murphi/run_model.sh --selftest

# Take the partition through global placement with its stage checks
ci-flow: link-gpl

# Hold both levels' constraints to their limits before routing
ci-early: link-gpl top-synth
	$(SIGNOFF) run signoff/mvr_link.toml --early $(BUILD)/mvr_link/5_gpl.odb --out $(BUILD)/ci/link_early
	$(SIGNOFF) run signoff/mvr_top.toml --early $(BUILD)/mvr_top/synth.v --out $(BUILD)/ci/top_early

# Hold the placed partition to the floorplan and scan targets
ci-floorplan: link-check

ci: check-cases ci-link ci-top ci-xbar ci-flow ci-early ci-floorplan reset-sweep

# Rebuild both levels to GDS, run the whole sign-off on each, and the project's own checks, each group
# of checks beside the work that it does not depend on (scripts/make_signoff.sh).
# SIGNOFF_FLAGS passes options to both runs, such as --release, which compares the figures with those
# that an earlier run wrote with --record (the two options do not go together).
SIGNOFF_OUT := $(BUILD)/signoff
CHECKS_LOG := $(BUILD)/checks
SIGNOFF_FLAGS ?=
SIGNOFF_CHECKS_RTL := reset-sim reset-sweep
SIGNOFF_CHECKS_LINK := link-clock-check
SIGNOFF_CHECKS_TOP := scan-sim top-clock-check gate-enable-timing flat-timing tm2-spacing tm2-spacing-selftest
SIGNOFF_CHECKS_POWER := idle-power
signoff:
	SIGNOFF="$(SIGNOFF)" SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" SIGNOFF_OUT="$(SIGNOFF_OUT)" CHECKS_LOG="$(CHECKS_LOG)" \
	    SIGNOFF_CHECKS_RTL="$(SIGNOFF_CHECKS_RTL)" SIGNOFF_CHECKS_LINK="$(SIGNOFF_CHECKS_LINK)" \
	    SIGNOFF_CHECKS_TOP="$(SIGNOFF_CHECKS_TOP)" SIGNOFF_CHECKS_POWER="$(SIGNOFF_CHECKS_POWER)" scripts/make_signoff.sh
