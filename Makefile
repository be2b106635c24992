# Citrine-PCL implementation flow: synthesis, floorplan, grid, scan and placement of
# the engine and the top. Each stage redoes only when the content of its inputs changes.
# Tool commands are in tools/tools.mk; tools/README.rst says which tool runs each step.

THREADS ?= 4
LAYOUT_THREADS ?= $(THREADS)
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export TMPDIR ?= /tmp
export BUILD_ROOT := $(abspath build)

include tools/tools.mk

ENGINE := pcl_engine
TOP := citrine_pcl
ENGINE_DIR := build/$(ENGINE)
TOP_DIR := build/$(TOP)
ENGINE_FILES ?= $(shell python3 scripts/design_files.py designs/$(ENGINE).json)
TOP_FILES ?= $(shell python3 scripts/design_files.py designs/$(TOP).json)
SRAM_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
ENGINE_VIEW_SLOW := $(ENGINE_DIR)/views/$(ENGINE)_ss.lib

STAMP := python3 scripts/stamp.py
FLOW_COMMON := flow/common.tcl tools/tools.mk Makefile

.PHONY: all engine top engine-place top-place engine-route-check engine-views images \
        ci ci-flow check-floorplan equivalence clean-engine clean-top FORCE

all: engine top
engine: engine-place engine-route-check engine-views
top: top-place
engine-place: $(ENGINE_DIR)/place/placed.def
top-place: $(TOP_DIR)/place/placed.def
engine-route-check: $(ENGINE_DIR)/route/congestion.rpt
engine-views: $(ENGINE_VIEW_SLOW)

# layout stage: $(1) design, $(2) stage folder, $(3) script, $(4) input, $(5) output, $(6) further inputs
define layout_stage
build/$(1)/$(2)/$(notdir $(5)).inputs: FORCE | $(4)
	@mkdir -p $$(@D)
	@$$(STAMP) $$@ $(4) $(3) $(6) $$(FLOW_COMMON) flow/$(1).tcl constraints/$(1)/func.sdc "tools=$$(TOOL_VERSIONS)"
build/$(1)/$(2)/$(notdir $(5)): build/$(1)/$(2)/$(notdir $(5)).inputs
	@echo "[$(1)] $(2): $(3)"
	@cd . && export DESIGN=$(1) FLOW_SETTINGS=flow/$(1).tcl SDC=constraints/$(1)/func.sdc \
	  IN=$(4) OUT_DB=$$@ OUT_DIR=$$(@D) NETLIST=$(4) BUILD_DIR=build/$(1) && \
	  $$(call layout,$(3),$$(@D)/$(basename $(notdir $(5))).log)
endef

# synthesis
$(ENGINE_DIR)/synth/netlist.inputs: FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(ENGINE_FILES) constraints/$(ENGINE)/func.sdc tools/synth.tcl "tools=$(TOOL_VERSIONS)"
$(ENGINE_DIR)/synth/netlist.v: $(ENGINE_DIR)/synth/netlist.inputs
	@echo "[$(ENGINE)] synthesis"
	@rm -rf $(@D)/stages
	@$(call synth,$(ENGINE),$(@D),constraints/$(ENGINE)/func.sdc,$(SRAM_LIBS),$(ENGINE_FILES))

$(TOP_DIR)/synth/netlist.inputs: FORCE | $(ENGINE_VIEW_SLOW)
	@mkdir -p $(@D)
	@$(STAMP) $@ $(TOP_FILES) $(ENGINE_VIEW_SLOW) constraints/$(TOP)/func.sdc tools/synth.tcl "tools=$(TOOL_VERSIONS)"
$(TOP_DIR)/synth/netlist.v: $(TOP_DIR)/synth/netlist.inputs
	@echo "[$(TOP)] synthesis"
	@rm -rf $(@D)/stages
	@SYNTH_BLACKBOXES=$(ENGINE) SYNTH_KEEP_NETS=u_reset_sync.rst_sync_n $(call synth,$(TOP),$(@D),constraints/$(TOP)/func.sdc,$(SRAM_LIBS) $(ENGINE_VIEW_SLOW),$(TOP_FILES))

# engine layout
$(eval $(call layout_stage,$(ENGINE),floorplan,flow/floorplan_engine.tcl,$(ENGINE_DIR)/synth/netlist.v,floorplan.odb,flow/taps.tcl))
$(eval $(call layout_stage,$(ENGINE),grid,flow/grid.tcl,$(ENGINE_DIR)/floorplan/floorplan.odb,grid.odb,))
$(eval $(call layout_stage,$(ENGINE),scan,flow/scan_swap.tcl,$(ENGINE_DIR)/grid/grid.odb,swapped.odb,))
$(eval $(call layout_stage,$(ENGINE),place,flow/global_place.tcl,$(ENGINE_DIR)/scan/swapped.odb,global.odb,))
$(eval $(call layout_stage,$(ENGINE),scan,flow/scan_stitch.tcl,$(ENGINE_DIR)/place/global.odb,stitched.odb,))
$(eval $(call layout_stage,$(ENGINE),place,flow/place.tcl,$(ENGINE_DIR)/scan/stitched.odb,placed.odb,))
$(eval $(call layout_stage,$(ENGINE),route,flow/global_route.tcl,$(ENGINE_DIR)/place/placed.odb,congestion.odb,))

# engine views, a session for each corner
$(ENGINE_DIR)/views/views.inputs: FORCE | $(ENGINE_DIR)/place/placed.odb
	@mkdir -p $(@D)
	@$(STAMP) $@ $(ENGINE_DIR)/place/placed.odb flow/views.tcl $(FLOW_COMMON) flow/$(ENGINE).tcl constraints/$(ENGINE)/func.sdc "tools=$(TOOL_VERSIONS)"
$(ENGINE_DIR)/views/$(ENGINE).lef: $(ENGINE_DIR)/views/views.inputs
	@echo "[$(ENGINE)] views"
	@for corner in SS TT FF; do \
	  export DESIGN=$(ENGINE) FLOW_SETTINGS=flow/$(ENGINE).tcl SDC=constraints/$(ENGINE)/func.sdc \
	    IN=$(ENGINE_DIR)/place/placed.odb OUT_DIR=$(@D) VIEW_CORNER=$$corner && \
	  $(call layout,flow/views.tcl,$(@D)/views_$$corner.log) || exit 1; \
	done

$(ENGINE_DIR)/place/placed.def: $(ENGINE_DIR)/place/placed.odb
$(ENGINE_DIR)/scan/stitched.v: $(ENGINE_DIR)/scan/stitched.odb
$(ENGINE_DIR)/route/congestion.rpt: $(ENGINE_DIR)/route/congestion.odb
$(ENGINE_VIEW_SLOW) $(ENGINE_DIR)/views/$(ENGINE)_tt.lib $(ENGINE_DIR)/views/$(ENGINE)_ff.lib: $(ENGINE_DIR)/views/$(ENGINE).lef

# top layout
$(eval $(call layout_stage,$(TOP),floorplan,flow/floorplan_top.tcl,$(TOP_DIR)/synth/netlist.v,floorplan.odb,flow/taps.tcl $(ENGINE_DIR)/views/$(ENGINE).lef))
$(eval $(call layout_stage,$(TOP),grid,flow/grid.tcl,$(TOP_DIR)/floorplan/floorplan.odb,grid.odb,))
$(eval $(call layout_stage,$(TOP),scan,flow/scan_swap.tcl,$(TOP_DIR)/grid/grid.odb,swapped.odb,))
$(eval $(call layout_stage,$(TOP),place,flow/global_place.tcl,$(TOP_DIR)/scan/swapped.odb,global.odb,))
$(eval $(call layout_stage,$(TOP),scan,flow/scan_stitch.tcl,$(TOP_DIR)/place/global.odb,stitched.odb,))
$(eval $(call layout_stage,$(TOP),place,flow/place.tcl,$(TOP_DIR)/scan/stitched.odb,placed.odb,))

$(TOP_DIR)/place/placed.def: $(TOP_DIR)/place/placed.odb

# pictures, drawn by openroad from the DEFs
images: $(ENGINE_DIR)/place/placed.def $(ENGINE_DIR)/route/congestion.rpt
	QT_QPA_PLATFORM=offscreen DESIGN=$(ENGINE) FLOW_SETTINGS=flow/$(ENGINE).tcl BUILD_DIR=$(ENGINE_DIR) \
	  openroad -exit -no_splash -no_init flow/images.tcl > $(ENGINE_DIR)/images.log 2>&1
	test ! -f $(TOP_DIR)/place/placed.def || QT_QPA_PLATFORM=offscreen DESIGN=$(TOP) FLOW_SETTINGS=flow/$(TOP).tcl \
	  BUILD_DIR=$(TOP_DIR) openroad -exit -no_splash -no_init flow/images.tcl > $(TOP_DIR)/images.log 2>&1

# checks
check-floorplan: $(ENGINE_DIR)/place/placed.def
	python3 scripts/check_floorplan.py --def $(ENGINE_DIR)/place/placed.def --settings flow/$(ENGINE).tcl \
	  --report $(ENGINE_DIR)/place/report.txt --chains $(ENGINE_DIR)/scan/chains.txt

$(ENGINE_DIR)/equivalence/result.txt: $(ENGINE_DIR)/scan/stitched.v
	@echo "[$(ENGINE)] equivalence of the stitched netlist"
	@$(call equivalence,$(ENGINE_FILES),$(ENGINE_DIR)/scan/stitched.v,$(ENGINE),$(ENGINE_DIR)/equivalence,scan_out,scan_en=0,$(SRAM_LIBS))
equivalence: $(ENGINE_DIR)/equivalence/result.txt

# the engine from RTL through stitching, every stage's own checks, then the proof
ci-flow:
	$(MAKE) --no-print-directory equivalence LAYOUT_THREADS=8
ci: ci-flow

clean-engine:
	rm -rf $(ENGINE_DIR)
clean-top:
	rm -rf $(TOP_DIR)

FORCE:
