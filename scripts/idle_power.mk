# Idle power ratio from the top's sustained workload

# The layouts are not prerequisites, so that a check never starts a rebuild; the script fails on a missing file.
POWER_TOP_NETLIST ?= build/mvr_top/final.v
POWER_LINK_NETLIST ?= build/mvr_link/final.v
POWER_JOBS ?= 3
# The sessions read the slow corner's own extraction; CORNER stands for the corner
POWER_TOP_SPEF ?= build/mvr_top/final_CORNER.spef
POWER_LINK_SPEF ?= build/mvr_link/final_CORNER.spef
# The run that made the layouts, named in the table for the documents
POWER_RUN ?=

.PHONY: idle-power idle-power-selftest

idle-power:
	scripts/idle_power.sh --top-netlist $(POWER_TOP_NETLIST) --link-netlist $(POWER_LINK_NETLIST) \
	    --top-spef $(POWER_TOP_SPEF) --link-spef $(POWER_LINK_SPEF) --run "$(POWER_RUN)" --jobs $(POWER_JOBS)

idle-power-selftest:
	scripts/idle_power.sh --selftest --top-netlist $(POWER_TOP_NETLIST) --link-netlist $(POWER_LINK_NETLIST) \
	    --top-spef $(POWER_TOP_SPEF) --link-spef $(POWER_LINK_SPEF) --jobs $(POWER_JOBS)
