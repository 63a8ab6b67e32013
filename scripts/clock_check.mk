# Clock target checks

CLOCK_CHECK_DIR ?= build/clock_check
CLOCK_CHECK_FLAGS ?=
CLOCK_LINK_RESULT ?= $(CLOCK_CHECK_DIR)/mvr_link_clock.json
CLOCK_TOP_TAPS ?= $(CLOCK_CHECK_DIR)/mvr_top_taps.json
CLOCK_CHECK_ENV = CLOCK_CHECK_DIR=$(CLOCK_CHECK_DIR) LINK_BUILD=$(LINK_BUILD) TOP_BUILD=$(TOP_BUILD)
TRUNK_RUN ?=

.PHONY: link-clock-check top-clock-check trunk-table

# Each level is read at slow, fast and typical in both modes: the slow and fast corners on their own
# extraction (final_slow.spef, final_fast.spef) and typical on the nominal one (final.spef).

# Judge the partition's tree and write its figures for the top
link-clock-check:
	$(CLOCK_CHECK_ENV) scripts/clock_check.sh $(CLOCK_CHECK_FLAGS) --result $(CLOCK_LINK_RESULT) mvr_link $(LINK_BUILD)/final.odb $(LINK_BUILD)
	$(CLOCK_CHECK_ENV) scripts/clock_check.sh $(CLOCK_CHECK_FLAGS) --selftest mvr_link $(LINK_BUILD)/final.odb $(LINK_BUILD)

# Judge the top with those figures, which must come from the partition's present database
top-clock-check:
	$(CLOCK_CHECK_ENV) scripts/clock_check.sh $(CLOCK_CHECK_FLAGS) --result $(CLOCK_LINK_RESULT) --taps $(CLOCK_TOP_TAPS) \
	    mvr_top $(TOP_BUILD)/final.odb $(TOP_BUILD)
	$(CLOCK_CHECK_ENV) scripts/clock_check.sh $(CLOCK_CHECK_FLAGS) --result $(CLOCK_LINK_RESULT) --selftest \
	    mvr_top $(TOP_BUILD)/final.odb $(TOP_BUILD)

# Write the trunk table from the top's last clock check; TRUNK_RUN names the run that made the layout
trunk-table:
	$(PYTHON) scripts/trunk_table.py --selftest
	$(PYTHON) scripts/trunk_table.py --run "$(TRUNK_RUN)" --taps $(CLOCK_TOP_TAPS) --plan flow/mvr_top/clock_plan.tcl \
	    --out doc/trunk_taps.rst
