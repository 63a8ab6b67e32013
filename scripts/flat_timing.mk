# Flat timing across the levels

# The layouts are not prerequisites, so that a check never starts a rebuild; the script fails on a missing file.
FLAT_TOP_NETLIST ?= build/mvr_top/final.v
FLAT_LINK_NETLIST ?= build/mvr_link/final.v
FLAT_JOBS ?= 3
# Each session reads its corner's own extraction; CORNER stands for the corner
FLAT_TOP_SPEF ?= build/mvr_top/final_CORNER.spef
FLAT_LINK_SPEF ?= build/mvr_link/final_CORNER.spef

.PHONY: flat-timing flat-timing-selftest

flat-timing:
	scripts/flat_timing.sh --top-netlist $(FLAT_TOP_NETLIST) --link-netlist $(FLAT_LINK_NETLIST) \
	    --top-spef $(FLAT_TOP_SPEF) --link-spef $(FLAT_LINK_SPEF) --jobs $(FLAT_JOBS)

flat-timing-selftest:
	scripts/flat_timing.sh --selftest --estimate --top-netlist $(FLAT_TOP_NETLIST) --link-netlist $(FLAT_LINK_NETLIST)
