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

# Rebuild both levels to GDS, run the whole sign-off on each, then the project's own checks.
# The partition is signed off first, because the top reads its layout, views and verdict.
# SIGNOFF_FLAGS passes options to both runs, such as --release, which compares the figures with those
# that an earlier run wrote with --record (the two options do not go together).
SIGNOFF_OUT := $(BUILD)/signoff
CHECKS_LOG := $(BUILD)/checks
SIGNOFF_FLAGS ?=
signoff:
	mkdir -p $(CHECKS_LOG)
	rm -f $(CHECKS_LOG)/failed
	$(MAKE) -f flow/flow.mk link-final
	$(SIGNOFF) run signoff/mvr_link.toml -j 4 $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/mvr_link || echo "signoff mvr_link" >> $(CHECKS_LOG)/failed
	$(MAKE) -f flow/flow.mk top-final
	$(SIGNOFF) run signoff/mvr_top.toml -j 4 $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/mvr_top || echo "signoff mvr_top" >> $(CHECKS_LOG)/failed
	for check in reset-sim reset-sweep scan-sim link-clock-check top-clock-check gate-enable-timing flat-timing idle-power tm2-spacing tm2-spacing-selftest; do \
	    echo "checks: $$check"; \
	    $(MAKE) --no-print-directory $$check RESET_SWEEP=long > $(CHECKS_LOG)/$$check.log 2>&1 && echo "checks: $$check PASS" || { echo "checks: $$check FAIL"; echo "$$check" >> $(CHECKS_LOG)/failed; }; \
	done
	@if [ -s $(CHECKS_LOG)/failed ]; then echo "failed:"; cat $(CHECKS_LOG)/failed; exit 1; fi
