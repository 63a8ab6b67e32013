# Flat timing across the levels

# The layouts are not prerequisites, so that a check never starts a rebuild; the script fails on a missing file.
FLAT_TOP_NETLIST ?= build/mvr_top/final.v
FLAT_LINK_NETLIST ?= build/mvr_link/final.v
FLAT_JOBS ?= 3
# The flow's extraction is nominal, and it stands in for each corner's here
FLAT_TOP_SPEF ?= build/mvr_top/final.spef
FLAT_LINK_SPEF ?= build/mvr_link/final.spef

.PHONY: flat-timing flat-timing-selftest

flat-timing:
	scripts/flat_timing.sh --top-netlist $(FLAT_TOP_NETLIST) --link-netlist $(FLAT_LINK_NETLIST) \
	    --top-spef $(FLAT_TOP_SPEF) --link-spef $(FLAT_LINK_SPEF) --jobs $(FLAT_JOBS)

flat-timing-selftest:
	scripts/flat_timing.sh --selftest --estimate --top-netlist $(FLAT_TOP_NETLIST) --link-netlist $(FLAT_LINK_NETLIST)
