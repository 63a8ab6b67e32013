# Clock-gate enable timing of both levels

GATE_CHECK_DIR ?= build/gate_enable
GATE_CHECK_ENV = LINK_BUILD=$(LINK_BUILD) TOP_BUILD=$(TOP_BUILD)

.PHONY: gate-enable-timing

# Time every gate enable at the slow and fast corners on each level's own extraction, then prove that
# negative slack, an untimed enable, a missing gate and a missing SPEF fail
gate-enable-timing:
	status=0; \
	$(GATE_CHECK_ENV) scripts/gate_enable_timing.sh --out $(GATE_CHECK_DIR) mvr_link || status=1; \
	$(GATE_CHECK_ENV) scripts/gate_enable_timing.sh --out $(GATE_CHECK_DIR) mvr_top || status=1; \
	$(GATE_CHECK_ENV) scripts/gate_enable_timing.sh --out $(GATE_CHECK_DIR)/selftest --selftest mvr_link || status=1; \
	exit $$status
