# Citrine-PCL implementation flow: synthesis, floorplan, grid, scan and placement of
# the engine and the top. Each stage redoes only when the content of its inputs changes.
# Tool commands are in tools/tools.mk; tools/README.rst says which tool runs each step.

THREADS ?= 4
LAYOUT_THREADS ?= $(THREADS)
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export TMPDIR ?= /tmp
PYTHON_EXE ?= python3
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
FLOW_COMMON := flow/common.tcl tools/tools.mk tools/layout_hooks.tcl Makefile

.PHONY: all engine top engine-place top-place top-cts top-route top-gds top-power top-images signoff-top engine-route engine-gds engine-views images \
        ci ci-flow check-floorplan check-floorplan-negative equivalence signoff-engine clean-engine clean-top FORCE

all: engine top
engine: engine-gds engine-views
top: top-gds
engine-place: $(ENGINE_DIR)/place/placed.def
top-place: $(TOP_DIR)/place/placed.def
top-cts: $(TOP_DIR)/cts/cts.odb
top-route: $(TOP_DIR)/final/final.def
top-gds: $(TOP_DIR)/final/final.gds
top-power: $(TOP_DIR)/final/power_sources.toml
engine-route: $(ENGINE_DIR)/final/final.def
engine-gds: $(ENGINE_DIR)/final/final.gds
engine-views: $(ENGINE_VIEW_SLOW)

# layout stage: $(1) design, $(2) stage folder, $(3) script, $(4) input, $(5) output, $(6) further inputs,
# $(7) the constraints, if not the design's functional ones
define layout_stage
build/$(1)/$(2)/$(notdir $(5)).inputs: FORCE | $(4)
	@mkdir -p $$(@D)
	@$$(STAMP) $$@ $(4) $(3) $(6) $$(FLOW_COMMON) flow/$(1).tcl $(or $(7),constraints/$(1)/func.sdc) "tools=$$(TOOL_VERSIONS)"
build/$(1)/$(2)/$(notdir $(5)): build/$(1)/$(2)/$(notdir $(5)).inputs
	@echo "[$(1)] $(2): $(3)"
	@cd . && export DESIGN=$(1) FLOW_SETTINGS=flow/$(1).tcl SDC=$(or $(7),constraints/$(1)/func.sdc) \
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

# the synchronizer outputs stay as written, so that test_mode held low cuts rst_n off in timing,
# and each synchronizer keeps a clear gate of its own beside it
TOP_KEEP_NETS := u_reset_sync.rst_sync_n u_reset_sync_result.rst_sync_n u_reset_sync.clear_n u_reset_sync_result.clear_n
# the top's synthesis and layout up to detailed routing read the constraints that the released layouts
# were built with; the reset ECO and the stages after it read the functional ones
TOP_LAYOUT_SDC := constraints/$(TOP)/layout.sdc
$(TOP_DIR)/synth/netlist.inputs: FORCE | $(ENGINE_VIEW_SLOW)
	@mkdir -p $(@D)
	@$(STAMP) $@ $(TOP_FILES) $(ENGINE_VIEW_SLOW) $(TOP_LAYOUT_SDC) tools/synth.tcl "tools=$(TOOL_VERSIONS)" "keep=$(TOP_KEEP_NETS)"
$(TOP_DIR)/synth/netlist.v: $(TOP_DIR)/synth/netlist.inputs
	@echo "[$(TOP)] synthesis"
	@rm -rf $(@D)/stages
	@SYNTH_BLACKBOXES=$(ENGINE) SYNTH_KEEP_NETS='$(TOP_KEEP_NETS)' $(call synth,$(TOP),$(@D),$(TOP_LAYOUT_SDC),$(SRAM_LIBS) $(ENGINE_VIEW_SLOW),$(TOP_FILES))

# engine layout
$(eval $(call layout_stage,$(ENGINE),floorplan,flow/floorplan_engine.tcl,$(ENGINE_DIR)/synth/netlist.v,floorplan.odb,flow/taps.tcl))
$(eval $(call layout_stage,$(ENGINE),grid,flow/grid.tcl,$(ENGINE_DIR)/floorplan/floorplan.odb,grid.odb,))
$(eval $(call layout_stage,$(ENGINE),scan,flow/scan_swap.tcl,$(ENGINE_DIR)/grid/grid.odb,swapped.odb,))
$(eval $(call layout_stage,$(ENGINE),place,flow/global_place.tcl,$(ENGINE_DIR)/scan/swapped.odb,global.odb,))
$(eval $(call layout_stage,$(ENGINE),scan,flow/scan_stitch.tcl,$(ENGINE_DIR)/place/global.odb,stitched.odb,))
$(eval $(call layout_stage,$(ENGINE),place,flow/place.tcl,$(ENGINE_DIR)/scan/stitched.odb,placed.odb,))
$(eval $(call layout_stage,$(ENGINE),cts,flow/clock_tree.tcl,$(ENGINE_DIR)/place/placed.odb,cts.odb,flow/checks.tcl flow/reports.tcl))
$(eval $(call layout_stage,$(ENGINE),route,flow/global_route.tcl,$(ENGINE_DIR)/cts/cts.odb,global.odb,flow/checks.tcl flow/reports.tcl))
$(eval $(call layout_stage,$(ENGINE),route,flow/detailed_route.tcl,$(ENGINE_DIR)/route/global.odb,routed.odb,))
$(eval $(call layout_stage,$(ENGINE),final,flow/finish.tcl,$(ENGINE_DIR)/route/routed.odb,final.odb,flow/checks.tcl flow/reports.tcl))

# engine GDS: the routed DEF with the kit's cell layouts; the SRAMs have none and stay black boxes
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
GDS_CELLS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(ENGINE_DIR)/final/final.gds.inputs: FORCE | $(ENGINE_DIR)/final/final.def
	@$(STAMP) $@ $(ENGINE_DIR)/final/final.def scripts/merge_gds.py $(GDS_LEFS) $(GDS_CELLS)
$(ENGINE_DIR)/final/final.gds: $(ENGINE_DIR)/final/final.gds.inputs
	@echo "[$(ENGINE)] gds"
	@$(PYTHON_EXE) scripts/merge_gds.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --def $(ENGINE_DIR)/final/final.def \
	  $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) --empty '^fakeram_' --out $@ > $(@D)/gds.log 2>&1 \
	  || { tail -5 $(@D)/gds.log; exit 1; }

# engine views of the routed block, a session for each corner
$(ENGINE_DIR)/views/views.inputs: FORCE | $(ENGINE_DIR)/final/final.odb
	@mkdir -p $(@D)
	@$(STAMP) $@ $(ENGINE_DIR)/final/final.odb flow/views.tcl scripts/abstract_pin_obs.py $(FLOW_COMMON) flow/$(ENGINE).tcl constraints/$(ENGINE)/func.sdc "tools=$(TOOL_VERSIONS)"
$(ENGINE_DIR)/views/$(ENGINE).lef: $(ENGINE_DIR)/views/views.inputs
	@echo "[$(ENGINE)] views"
	@for corner in SS TT FF; do \
	  export DESIGN=$(ENGINE) FLOW_SETTINGS=flow/$(ENGINE).tcl SDC=constraints/$(ENGINE)/func.sdc \
	    IN=$(ENGINE_DIR)/final/final.odb OUT_DIR=$(@D) VIEW_CORNER=$$corner && \
	  $(call layout,flow/views.tcl,$(@D)/views_$$corner.log) || exit 1; \
	done
	@python3 scripts/abstract_pin_obs.py $(@D)/$(ENGINE).abstract.lef $@

$(ENGINE_DIR)/place/placed.def: $(ENGINE_DIR)/place/placed.odb
$(ENGINE_DIR)/scan/stitched.v: $(ENGINE_DIR)/scan/stitched.odb
$(ENGINE_DIR)/final/final.def: $(ENGINE_DIR)/final/final.odb
$(ENGINE_VIEW_SLOW) $(ENGINE_DIR)/views/$(ENGINE)_tt.lib $(ENGINE_DIR)/views/$(ENGINE)_ff.lib: $(ENGINE_DIR)/views/$(ENGINE).lef

# top layout
TOP_CHECKS := flow/checks.tcl flow/checks_top.tcl flow/reports.tcl flow/reports_top.tcl
$(eval $(call layout_stage,$(TOP),floorplan,flow/floorplan_top.tcl,$(TOP_DIR)/synth/netlist.v,floorplan.odb,flow/taps.tcl flow/checks_top.tcl $(ENGINE_DIR)/views/$(ENGINE).lef,$(TOP_LAYOUT_SDC)))
$(eval $(call layout_stage,$(TOP),grid,flow/grid.tcl,$(TOP_DIR)/floorplan/floorplan.odb,grid.odb,flow/grid_upper.tcl,$(TOP_LAYOUT_SDC)))
$(eval $(call layout_stage,$(TOP),scan,flow/scan_swap.tcl,$(TOP_DIR)/grid/grid.odb,swapped.odb,,$(TOP_LAYOUT_SDC)))
$(eval $(call layout_stage,$(TOP),place,flow/global_place.tcl,$(TOP_DIR)/scan/swapped.odb,global.odb,,$(TOP_LAYOUT_SDC)))
$(eval $(call layout_stage,$(TOP),scan,flow/scan_stitch.tcl,$(TOP_DIR)/place/global.odb,stitched.odb,flow/scan_order_top.tcl,$(TOP_LAYOUT_SDC)))
$(eval $(call layout_stage,$(TOP),place,flow/place_top.tcl,$(TOP_DIR)/scan/stitched.odb,placed.odb,$(TOP_CHECKS),$(TOP_LAYOUT_SDC)))

$(eval $(call layout_stage,$(TOP),cts,flow/clock_tree_top.tcl,$(TOP_DIR)/place/placed.odb,cts.odb,$(TOP_CHECKS),$(TOP_LAYOUT_SDC)))
$(eval $(call layout_stage,$(TOP),route,flow/global_route_top.tcl,$(TOP_DIR)/cts/cts.odb,global.odb,$(TOP_CHECKS),$(TOP_LAYOUT_SDC)))
$(eval $(call layout_stage,$(TOP),route,flow/detailed_route_top.tcl,$(TOP_DIR)/route/global.odb,routed.odb,flow/checks_top.tcl,$(TOP_LAYOUT_SDC)))
# the reset's entry timed and repaired on the routed top, then fill
$(eval $(call layout_stage,$(TOP),reset,flow/eco_reset.tcl,$(TOP_DIR)/route/routed.odb,routed.odb,$(TOP_CHECKS)))
$(eval $(call layout_stage,$(TOP),final,flow/finish_top.tcl,$(TOP_DIR)/reset/routed.odb,final.odb,$(TOP_CHECKS)))

$(TOP_DIR)/place/placed.def: $(TOP_DIR)/place/placed.odb
$(TOP_DIR)/final/final.def: $(TOP_DIR)/final/final.odb

# top GDS: the routed DEF with the kit's cells and the engine's own GDS; the SRAMs stay black boxes.
# The reader takes LEF paths from the DEF's folder, so the engine's is given in full.
TOP_GDS_LEFS := $(GDS_LEFS) $(abspath $(ENGINE_DIR)/views/$(ENGINE).lef)
TOP_GDS := $(GDS_CELLS) $(ENGINE_DIR)/final/final.gds
$(TOP_DIR)/final/final.gds.inputs: FORCE | $(TOP_DIR)/final/final.def
	@$(STAMP) $@ $(TOP_DIR)/final/final.def scripts/merge_gds.py $(TOP_GDS_LEFS) $(TOP_GDS)
$(TOP_DIR)/final/final.gds: $(TOP_DIR)/final/final.gds.inputs
	@echo "[$(TOP)] gds"
	@$(PYTHON_EXE) scripts/merge_gds.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --def $(TOP_DIR)/final/final.def \
	  $(addprefix --lef ,$(TOP_GDS_LEFS)) $(addprefix --gds ,$(TOP_GDS)) --empty '^fakeram_' --out $@ > $(@D)/gds.log 2>&1 \
	  || { tail -5 $(@D)/gds.log; exit 1; }

# bump model of the top for the IR drop check: feed points on the M9 straps under each pad
$(TOP_DIR)/final/power_sources.toml: $(TOP_DIR)/final/final.odb scripts/power_sources.py
	python3 scripts/power_sources.py --def $(TOP_DIR)/final/final.def --out $@

# pictures of the placed and the final top, drawn by openroad
top-images: $(TOP_DIR)/place/placed.def $(TOP_DIR)/final/final.def
	@for stage in place/placed final/final; do \
	  QT_QPA_PLATFORM=offscreen DESIGN=$(TOP) FLOW_SETTINGS=flow/$(TOP).tcl BUILD_DIR=$(TOP_DIR) IMAGE_DEF=$$stage \
	    openroad -exit -no_splash -no_init flow/images_top.tcl > $(TOP_DIR)/images.log 2>&1 || { tail -5 $(TOP_DIR)/images.log; exit 1; }; \
	done

# the engine, then the top from RTL to GDS, then the top's whole sign-off
signoff-top:
	$(MAKE) --no-print-directory engine LAYOUT_THREADS=8
	$(MAKE) --no-print-directory top LAYOUT_THREADS=8
	signoff run signoff/$(TOP).toml -j $(SIGNOFF_JOBS) --out build/signoff/$(TOP)

# pictures, drawn by openroad from the DEFs
images: $(ENGINE_DIR)/place/placed.def $(ENGINE_DIR)/final/final.def
	QT_QPA_PLATFORM=offscreen DESIGN=$(ENGINE) FLOW_SETTINGS=flow/$(ENGINE).tcl BUILD_DIR=$(ENGINE_DIR) \
	  openroad -exit -no_splash -no_init flow/images.tcl > $(ENGINE_DIR)/images.log 2>&1
	QT_QPA_PLATFORM=offscreen BUILD_DIR=$(ENGINE_DIR) \
	  openroad -exit -no_splash -no_init flow/images_routed.tcl > $(ENGINE_DIR)/images_routed.log 2>&1
	test ! -f $(TOP_DIR)/place/placed.def || QT_QPA_PLATFORM=offscreen DESIGN=$(TOP) FLOW_SETTINGS=flow/$(TOP).tcl \
	  BUILD_DIR=$(TOP_DIR) openroad -exit -no_splash -no_init flow/images.tcl > $(TOP_DIR)/images.log 2>&1

# checks; utilization is held to its target only once routed, as the tree and repair add cells
check-floorplan: $(ENGINE_DIR)/place/placed.def $(ENGINE_DIR)/final/final.def
	python3 scripts/check_floorplan.py --def $(ENGINE_DIR)/place/placed.def --settings flow/$(ENGINE).tcl \
	  --report $(ENGINE_DIR)/place/report.txt --chains $(ENGINE_DIR)/scan/chains.txt
	python3 scripts/check_floorplan.py --def $(ENGINE_DIR)/final/final.def --settings flow/$(ENGINE).tcl --routed \
	  --report $(ENGINE_DIR)/final/floorplan.txt --chains $(ENGINE_DIR)/scan/chains.txt

# the placed engine, short of its tree and repair, must fail the routed target
check-floorplan-negative: $(ENGINE_DIR)/place/placed.def
	@python3 scripts/check_floorplan.py --def $(ENGINE_DIR)/place/placed.def --settings flow/$(ENGINE).tcl --routed \
	  --chains $(ENGINE_DIR)/scan/chains.txt > $(ENGINE_DIR)/place/negative.txt; status=$$?; \
	  grep "^FAIL" $(ENGINE_DIR)/place/negative.txt; \
	  test $$status -eq 1 && grep -q "^FAIL routed utilization" $(ENGINE_DIR)/place/negative.txt

$(ENGINE_DIR)/equivalence/result.txt: $(ENGINE_DIR)/scan/stitched.v
	@echo "[$(ENGINE)] equivalence of the stitched netlist"
	@$(call equivalence,$(ENGINE_FILES),$(ENGINE_DIR)/scan/stitched.v,$(ENGINE),$(ENGINE_DIR)/equivalence,scan_out,scan_en=0,$(SRAM_LIBS))
equivalence: $(ENGINE_DIR)/equivalence/result.txt

# the engine from RTL through stitching, every stage's own checks, then the proof
ci-flow:
	$(MAKE) --no-print-directory equivalence LAYOUT_THREADS=8

# the engine from RTL to GDS and views, then its whole sign-off
SIGNOFF_JOBS ?= 8
signoff-engine:
	$(MAKE) --no-print-directory engine LAYOUT_THREADS=8
	signoff run signoff/$(ENGINE).toml -j $(SIGNOFF_JOBS) --out build/signoff/$(ENGINE)

clean-engine:
	rm -rf $(ENGINE_DIR)
clean-top:
	rm -rf $(TOP_DIR)

FORCE:

include ci.mk
include checks.mk
include final.mk
include views.mk
include bench.mk
