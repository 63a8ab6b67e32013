# Scan shift simulation of both levels

SCAN_BUILD ?= build/scan_sim
LINK_BUILD ?= build/mvr_link
TOP_BUILD ?= build/mvr_top
SCAN_SIM_ENV = SCAN_BUILD=$(SCAN_BUILD) LINK_BUILD=$(LINK_BUILD) TOP_BUILD=$(TOP_BUILD)

.PHONY: scan-sim

# Flush every chain of the partition and of the flat top, at zero delay and with the routed layouts' delays
# at the fast and the slow corner (final_fast.spef, final_slow.spef), then prove that faults are caught
scan-sim:
	$(SCAN_SIM_ENV) scripts/scan_sim.sh link
	$(SCAN_SIM_ENV) scripts/scan_sim.sh top
	$(SCAN_SIM_ENV) scripts/scan_sim.sh --selftest
