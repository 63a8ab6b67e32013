# Physical flow rules, run from the project root

SHELL := /bin/bash
.DELETE_ON_ERROR:
.SHELLFLAGS := -o pipefail -c
THREADS ?= 6
YOSYS ?= yosys
OPENROAD ?= openroad -no_init -no_splash -threads $(THREADS) -exit

# Sources of each level
LINK_RTL ?= $(sort $(wildcard rtl/common/*.v rtl/link/*.v))
LINK_PORTS ?= rtl/link/mvr_link.v
TOP_RTL ?= $(sort $(wildcard rtl/common/*.v rtl/top/*.v))

include flow/mvr_link/config.mk flow/mvr_top/config.mk

LINK_BUILD ?= build/mvr_link
TOP_BUILD ?= build/mvr_top

LINK_ENV := DESIGN=mvr_link BUILD=$(LINK_BUILD) THREADS=$(THREADS) \
    MACROS="$(LINK_MACROS)" BLOCKS="$(LINK_BLOCKS)" \
    RTL_FILES="$(LINK_RTL)" ABC_PERIOD_PS=$(LINK_PERIOD_PS) \
    SIGNAL_LAYERS=$(LINK_SIGNAL_LAYERS) CLOCK_LAYERS=$(LINK_CLOCK_LAYERS) PLACE_DENSITY=$(LINK_PLACE_DENSITY) \
    TIMING_DRIVEN=$(LINK_TIMING_DRIVEN) OUTPUT_BUFFER=$(LINK_OUTPUT_BUFFER) GRT_ITERATIONS=$(LINK_GRT_ITERATIONS) DRT_ITERATIONS=$(LINK_DRT_ITERATIONS)
TOP_ENV := DESIGN=mvr_top BUILD=$(TOP_BUILD) THREADS=$(THREADS) \
    MACROS="$(TOP_MACROS)" BLOCKS="$(TOP_BLOCKS)" \
    BLOCK_PORTS_mvr_link="$(LINK_PORTS)" BLOCK_BUILD_mvr_link=$(LINK_BUILD) \
    RTL_FILES="$(TOP_RTL)" ABC_PERIOD_PS=$(TOP_PERIOD_PS) ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) \
    SIGNAL_LAYERS=$(TOP_SIGNAL_LAYERS) CLOCK_LAYERS=$(TOP_CLOCK_LAYERS) PLACE_DENSITY=$(TOP_PLACE_DENSITY) \
    TIMING_DRIVEN=$(TOP_TIMING_DRIVEN) OUTPUT_BUFFER=$(TOP_OUTPUT_BUFFER) GRT_ITERATIONS=$(TOP_GRT_ITERATIONS) DRT_ITERATIONS=$(TOP_DRT_ITERATIONS)

STAGES := floorplan scan pdn gpl place cts grt route eco

.PHONY: link-synth top-synth link-check top-check link-abstract \
    $(foreach stage,$(STAGES),link-$(stage) top-$(stage)) top-finish top-close

# Synthesis
$(LINK_BUILD)/1_synth.v: $(LINK_RTL) flow/common/synth.tcl flow/mvr_link/config.mk
	mkdir -p $(LINK_BUILD)
	$(LINK_ENV) $(YOSYS) -c flow/common/synth.tcl > $(LINK_BUILD)/1_synth.log 2>&1 || (tail -20 $(LINK_BUILD)/1_synth.log; exit 1)
	grep -E "cells$$|Chip area" $(LINK_BUILD)/synth_stat.txt | tail -2

# The partition enters the top's synthesis as a black box, so its views do not change the netlist
$(TOP_BUILD)/1_synth.v: $(TOP_RTL) $(LINK_PORTS) flow/common/synth.tcl flow/mvr_top/config.mk
	mkdir -p $(TOP_BUILD)
	$(TOP_ENV) $(YOSYS) -c flow/common/synth.tcl > $(TOP_BUILD)/1_synth.log 2>&1 || (tail -20 $(TOP_BUILD)/1_synth.log; exit 1)
	cp $(TOP_BUILD)/1_synth.v $(TOP_BUILD)/synth.v
	grep -E "cells$$|Chip area" $(TOP_BUILD)/synth_stat.txt | tail -2

link-synth: $(LINK_BUILD)/1_synth.v
top-synth: $(TOP_BUILD)/1_synth.v

# Physical stages, each from the database of the one before
$(LINK_BUILD)/2_floorplan.odb $(TOP_BUILD)/2_floorplan.odb: %/2_floorplan.odb: %/1_synth.v flow/common/floorplan.tcl
$(LINK_BUILD)/3_scan.odb $(TOP_BUILD)/3_scan.odb: %/3_scan.odb: %/2_floorplan.odb flow/common/scan.tcl
$(LINK_BUILD)/4_pdn.odb $(TOP_BUILD)/4_pdn.odb: %/4_pdn.odb: %/3_scan.odb flow/common/pdn.tcl
$(LINK_BUILD)/5_gpl.odb $(TOP_BUILD)/5_gpl.odb: %/5_gpl.odb: %/4_pdn.odb flow/common/gpl.tcl flow/common/stitch.tcl
$(LINK_BUILD)/6_place.odb $(TOP_BUILD)/6_place.odb: %/6_place.odb: %/5_gpl.odb flow/common/place.tcl
$(LINK_BUILD)/7_cts.odb $(TOP_BUILD)/7_cts.odb: %/7_cts.odb: %/6_place.odb flow/common/cts.tcl flow/common/balance.tcl flow/common/clock_slew.tcl
$(LINK_BUILD)/8_grt.odb $(TOP_BUILD)/8_grt.odb: %/8_grt.odb: %/7_cts.odb flow/common/grt.tcl flow/common/adjust.tcl
$(LINK_BUILD)/9_route.odb $(TOP_BUILD)/9_route.odb: %/9_route.odb: %/8_grt.odb flow/common/route.tcl flow/common/incremental.tcl flow/common/adjust.tcl
$(LINK_BUILD)/10_eco.odb $(TOP_BUILD)/10_eco.odb: %/10_eco.odb: %/9_route.odb flow/common/eco.tcl flow/common/incremental.tcl flow/common/final.tcl flow/common/adjust.tcl
# The top's finishing ECO, on the ECO stage's extracted wires (flow/common/finish.tcl)
$(TOP_BUILD)/11_finish.odb: %/11_finish.odb: %/10_eco.odb flow/common/finish.tcl flow/common/incremental.tcl flow/common/final.tcl flow/common/adjust.tcl flow/common/setup.tcl
# The top's closing ECO, clock-pin slew, functional setup, slew and capacitance on the finishing ECO's
# extracted wires (flow/common/close.tcl)
$(TOP_BUILD)/12_close.odb: %/12_close.odb: %/11_finish.odb %/11_finish.spef flow/common/close.tcl flow/common/clock_slew.tcl flow/common/incremental.tcl flow/common/final.tcl flow/common/adjust.tcl flow/common/setup.tcl
# The finishing ECO's wires extracted on their own, since final.spef follows the last stage that ran
$(TOP_BUILD)/11_finish.spef: $(TOP_BUILD)/11_finish.odb flow/common/extract.tcl flow/common/incremental.tcl flow/common/setup.tcl
	$(TOP_ENV) STAGE=11_finish $(OPENROAD) flow/common/extract.tcl 2>&1 | tee $(TOP_BUILD)/11_finish_extract.log
	test -f $(TOP_BUILD)/11_finish_slow.spef
	test -f $@
# The routing stages share the global-route procedure in setup.tcl. A level's config.mk reaches every
# stage through synthesis, which depends on it.
$(LINK_BUILD)/8_grt.odb $(LINK_BUILD)/9_route.odb $(LINK_BUILD)/10_eco.odb: flow/common/setup.tcl
$(TOP_BUILD)/8_grt.odb $(TOP_BUILD)/9_route.odb $(TOP_BUILD)/10_eco.odb: flow/common/setup.tcl

$(LINK_BUILD)/2_floorplan.odb: flow/mvr_link/floorplan.tcl flow/mvr_link/func.sdc flow/mvr_link/shift.sdc
$(TOP_BUILD)/2_floorplan.odb: flow/mvr_top/floorplan.tcl flow/mvr_top/func.sdc flow/mvr_top/shift.sdc $(TOP_BUILD)/link_views.sha256
$(LINK_BUILD)/4_pdn.odb: flow/mvr_link/pdn.tcl
$(TOP_BUILD)/4_pdn.odb: flow/mvr_top/pdn.tcl
$(LINK_BUILD)/5_gpl.odb: flow/mvr_link/chains.tcl $(wildcard flow/mvr_link/place.tcl)
$(TOP_BUILD)/5_gpl.odb: flow/mvr_top/chains.tcl $(wildcard flow/mvr_top/place.tcl)
$(TOP_BUILD)/7_cts.odb: flow/mvr_top/cts.tcl flow/mvr_top/clock_plan.tcl flow/mvr_top/scan_feed.tcl flow/common/gate_slew.tcl

stage_of = $(word 2,$(subst _, ,$(basename $(notdir $(1)))))

# Check both modes' constraints on the floorplan, on the scan-inserted netlist and on the stitched chains
check_modes = $(if $(filter floorplan scan gpl,$(call stage_of,$(2))),\
    for mode in func shift; do \
        $(1) MODE=$$mode STAGE=$(notdir $(2)) $(OPENROAD) flow/common/constraints.tcl 2>&1 | tee $(basename $(2))_$$mode.log || exit 1; \
    done)

$(LINK_BUILD)/%.odb:
	rm -f $@
	$(LINK_ENV) $(OPENROAD) flow/common/$(call stage_of,$@).tcl 2>&1 | tee $(basename $@).log
	test -f $@
	$(call check_modes,$(LINK_ENV),$@)

$(TOP_BUILD)/%.odb:
	rm -f $@
	$(TOP_ENV) $(OPENROAD) flow/common/$(call stage_of,$@).tcl 2>&1 | tee $(basename $@).log
	test -f $@
	$(call check_modes,$(TOP_ENV),$@)

link-floorplan: $(LINK_BUILD)/2_floorplan.odb
link-scan: $(LINK_BUILD)/3_scan.odb
link-pdn: $(LINK_BUILD)/4_pdn.odb
link-gpl: $(LINK_BUILD)/5_gpl.odb
link-place: $(LINK_BUILD)/6_place.odb
top-floorplan: $(TOP_BUILD)/2_floorplan.odb
top-scan: $(TOP_BUILD)/3_scan.odb
top-pdn: $(TOP_BUILD)/4_pdn.odb
top-gpl: $(TOP_BUILD)/5_gpl.odb
top-place: $(TOP_BUILD)/6_place.odb
link-cts: $(LINK_BUILD)/7_cts.odb
link-grt: $(LINK_BUILD)/8_grt.odb
link-route: $(LINK_BUILD)/9_route.odb
link-eco: $(LINK_BUILD)/10_eco.odb
top-cts: $(TOP_BUILD)/7_cts.odb
top-grt: $(TOP_BUILD)/8_grt.odb
top-route: $(TOP_BUILD)/9_route.odb
top-eco: $(TOP_BUILD)/10_eco.odb
top-finish: $(TOP_BUILD)/11_finish.odb
top-close: $(TOP_BUILD)/12_close.odb

# Abstract of the routed partition for the top, one corner a session so that each view keeps its own delays
LINK_VIEWS := $(foreach corner,slow fast typ,$(LINK_BUILD)/mvr_link_$(corner).lib)
$(LINK_BUILD)/mvr_link.lef $(LINK_VIEWS) &: $(LINK_BUILD)/10_eco.odb flow/common/abstract.tcl flow/mvr_link/func.sdc
	for corner in slow fast typ; do \
	    $(LINK_ENV) CORNERS=$$corner $(OPENROAD) flow/common/abstract.tcl 2>&1 | tee $(LINK_BUILD)/7_abstract_$$corner.log || exit 1; \
	done
	test -f $(LINK_BUILD)/mvr_link_typ.lib

link-abstract: $(LINK_BUILD)/mvr_link.lef

# The top follows the content of the partition's views from its floorplan on. The stamp is rewritten only
# when a view's content changes, so a partition run that gives the same views leaves the top as it is.
$(TOP_BUILD)/link_views.sha256: $(LINK_BUILD)/mvr_link.lef $(LINK_VIEWS)
	mkdir -p $(TOP_BUILD)
	sha256sum $^ > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Floorplan and scan targets
link-check: $(LINK_BUILD)/5_gpl.odb
	LINK_BUILD=$(LINK_BUILD) scripts/check_floorplan.sh mvr_link $<
	LINK_BUILD=$(LINK_BUILD) scripts/check_floorplan.sh mvr_link $< --selftest
top-check: $(TOP_BUILD)/5_gpl.odb
	LINK_BUILD=$(LINK_BUILD) scripts/check_floorplan.sh mvr_top $<
	LINK_BUILD=$(LINK_BUILD) scripts/check_floorplan.sh mvr_top $< --selftest

# Pictures of the placed layouts
KIT_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef,$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
SRAM_LEFS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
.PHONY: link-image top-image
link-image: $(LINK_BUILD)/6_place.odb
	$(LINK_ENV) CORNERS=slow $(OPENROAD) flow/common/image.tcl > $(LINK_BUILD)/8_image.log 2>&1
	mkdir -p doc/images
	klayout -zz -rd def_file=$(LINK_BUILD)/6_place.def -rd macro_file=$(LINK_BUILD)/6_place_macros.txt -rd width=1200 -rd out_file=doc/images/mvr_link_placed.png \
	    -rd lef_files=$(KIT_LEFS),$(SRAM_LEFS)/$(LINK_MACROS).lef -r scripts/layout_image.py 2>&1 | grep IMAGE
top-image: $(TOP_BUILD)/6_place.odb
	$(TOP_ENV) CORNERS=slow $(OPENROAD) flow/common/image.tcl > $(TOP_BUILD)/8_image.log 2>&1
	mkdir -p doc/images
	klayout -zz -rd def_file=$(TOP_BUILD)/6_place.def -rd macro_file=$(TOP_BUILD)/6_place_macros.txt -rd width=1200 -rd out_file=doc/images/mvr_top_placed.png \
	    -rd lef_files=$(KIT_LEFS),$(SRAM_LEFS)/$(TOP_MACROS).lef,$(LINK_BUILD)/mvr_link.lef -r scripts/layout_image.py 2>&1 | grep IMAGE

# Stream the routed layout with the kit's cell and SRAM layouts, and the partition's at the top.
# The technology file is written at run time, with LEF paths counted from the DEF's folder.
# The kit's SRAM layouts hold bit-kit edge, corner and tap cells that are empty as delivered.
STREAM_EMPTY := RM_IHPSG13_[12]P_BITKIT_16x2_(EDGE_TB|CORNER|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$$
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds
PYTHON_EXE ?= python3
stream = $(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	    --output $(1)/klayout.lyt --reference-dir $(1) --map-files $(PLATFORM_DIR)/sg13g2.map \
	    --lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(3) && \
	GDS_ALLOW_EMPTY='$(STREAM_EMPTY)' klayout -zz -rd design_name=$(2) -rd in_def=$(1)/final.def -rd in_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(4)" \
	    -rd seal_file="" -rd out_file=$(1)/final.gds -rd tech_file=$(1)/klayout.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py > $(1)/10_stream.log 2>&1 || (tail -20 $(1)/10_stream.log; exit 1)

$(LINK_BUILD)/final.gds: $(LINK_BUILD)/10_eco.odb
	$(call stream,$(LINK_BUILD),mvr_link,$(SRAM_LEFS)/$(LINK_MACROS).lef,$(SRAM_GDS)/$(LINK_MACROS).gds)
	test -s $@

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/12_close.odb $(LINK_BUILD)/final.gds
	$(call stream,$(TOP_BUILD),mvr_top,$(SRAM_LEFS)/$(TOP_MACROS).lef $(LINK_BUILD)/mvr_link.lef,$(SRAM_GDS)/$(TOP_MACROS).gds $(LINK_BUILD)/final.gds)
	test -s $@

.PHONY: link-gds top-gds link-final top-final
link-gds: $(LINK_BUILD)/final.gds
top-gds: $(TOP_BUILD)/final.gds
link-final: $(LINK_BUILD)/final.gds $(LINK_BUILD)/mvr_link.lef
top-final: $(TOP_BUILD)/final.gds

# Pictures of the routed layouts, from the streamed GDS with the kit's layer colours
.PHONY: link-route-image top-route-image
link-route-image: $(LINK_BUILD)/final.gds
	klayout -zz -rd gds_file=$< -rd lyp_file=$(PLATFORM_DIR)/sg13g2.lyp -rd width=1200 \
	    -rd out_file=doc/images/mvr_link_routed.png -r scripts/gds_image.py 2>&1 | grep IMAGE
top-route-image: $(TOP_BUILD)/final.gds
	klayout -zz -rd gds_file=$< -rd lyp_file=$(PLATFORM_DIR)/sg13g2.lyp -rd width=1200 \
	    -rd out_file=doc/images/mvr_top_routed.png -r scripts/gds_image.py 2>&1 | grep IMAGE
