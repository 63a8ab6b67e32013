# Clock target checks

CLOCK_CHECK_DIR ?= build/clock_check
CLOCK_CHECK_FLAGS ?=
CLOCK_LINK_RESULT ?= $(CLOCK_CHECK_DIR)/mvr_link_clock.json
CLOCK_CHECK_ENV = CLOCK_CHECK_DIR=$(CLOCK_CHECK_DIR) LINK_BUILD=$(LINK_BUILD) TOP_BUILD=$(TOP_BUILD)

.PHONY: link-clock-check top-clock-check

# The flow's extraction is nominal, and it stands in for the slow corner's here
spef_dir = $(CLOCK_CHECK_DIR)/spef_$(1)
link_spef = mkdir -p $(call spef_dir,$(1)) && ln -sf $(abspath $(2)/final.spef) $(call spef_dir,$(1))/final_slow.spef

# Judge the partition's tree and write its figures for the top
link-clock-check:
	$(call link_spef,link,$(LINK_BUILD))
	$(CLOCK_CHECK_ENV) scripts/clock_check.sh $(CLOCK_CHECK_FLAGS) --result $(CLOCK_LINK_RESULT) mvr_link $(LINK_BUILD)/final.odb $(call spef_dir,link)
	$(CLOCK_CHECK_ENV) scripts/clock_check.sh $(CLOCK_CHECK_FLAGS) --selftest mvr_link $(LINK_BUILD)/final.odb $(call spef_dir,link)

# Judge the top with those figures, which must come from the partition's present database
top-clock-check:
	$(call link_spef,top,$(TOP_BUILD))
	$(CLOCK_CHECK_ENV) scripts/clock_check.sh $(CLOCK_CHECK_FLAGS) --result $(CLOCK_LINK_RESULT) mvr_top $(TOP_BUILD)/final.odb $(call spef_dir,top)
	$(CLOCK_CHECK_ENV) scripts/clock_check.sh $(CLOCK_CHECK_FLAGS) --result $(CLOCK_LINK_RESULT) --selftest mvr_top $(TOP_BUILD)/final.odb $(call spef_dir,top)
