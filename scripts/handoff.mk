# Hand-off views

HANDOFF_OUT ?= $(BUILD)/handoff
HANDOFF_RUN ?=
HANDOFF_TOLERANCE_NS ?= 0.020

.PHONY: handoff handoff-doc handoff-selftest

handoff_env = HANDOFF_OUT=$(HANDOFF_OUT) HANDOFF_RUN="$(HANDOFF_RUN)" HANDOFF_TOLERANCE_NS=$(HANDOFF_TOLERANCE_NS) \
    LINK_BUILD=$(LINK_BUILD) TOP_BUILD=$(TOP_BUILD) SIGNOFF_OUT=$(SIGNOFF_OUT) THREADS=$(THREADS) \
    LINK_MACROS="$(LINK_MACROS)" TOP_MACROS="$(TOP_MACROS)" PYTHON=$(PYTHON)

# Build and read back every view of both levels from the final databases of make signoff
handoff:
	$(handoff_env) scripts/handoff.sh

# Write the pin tables of the integration notes from the final DEF of each level
handoff-doc:
	$(PYTHON) scripts/handoff_pins.py $(TOP_BUILD)/final.def $(LINK_BUILD)/final.def --write doc/integration.rst

# Show each read-back failing on a damaged copy of a view of the last hand-off
handoff-selftest:
	$(handoff_env) scripts/handoff.sh --selftest
