# speed grade of 1.2 GHz: the base revision's frozen RTL timed at 833.33 ps, as two levels of
# their own beside the released ones. The engine is laid out in the base engine's floorplan with
# every pin where the base engine has it, and the top in release 1.1's outline.

GRADE_DIR := build/grade
GRADE_ENGINE := $(ENGINE)_1200
GRADE_TOP := $(TOP)_1200
GRADE_ENGINE_DIR := $(GRADE_DIR)/$(ENGINE)
GRADE_TOP_DIR := $(GRADE_DIR)/$(TOP)
GRADE_ENGINE_SDC := constraints/$(GRADE_ENGINE)/func.sdc
GRADE_TOP_SDC := constraints/$(GRADE_TOP)/func.sdc
# the top's synthesis and layout up to detailed routing, as the base top's
GRADE_TOP_LAYOUT_SDC := constraints/$(GRADE_TOP)/layout.sdc
GRADE_ENGINE_SETTINGS := flow/$(GRADE_ENGINE).tcl
GRADE_TOP_SETTINGS := flow/$(GRADE_TOP).tcl
GRADE_ENGINE_VIEW_SLOW := $(GRADE_ENGINE_DIR)/views/$(ENGINE)_ss.lib
GRADE_BASE_FLOORPLAN := $(GRADE_ENGINE_DIR)/floorplan/base.def

# the layouts repeat exactly at a fixed thread count
$(GRADE_DIR)/%: LAYOUT_THREADS := 8

.PHONY: grade-engine grade-engine-place grade-engine-global-route grade-engine-route grade-engine-gds \
        grade-engine-views grade-top grade-top-place grade-top-cts grade-top-global-route grade-top-route \
        grade-top-gds grade-top-views grade-top-images signoff-engine-grade signoff-top-grade

grade-engine: grade-engine-gds grade-engine-views
grade-engine-place: $(GRADE_ENGINE_DIR)/place/placed.odb
grade-engine-global-route: $(GRADE_ENGINE_DIR)/route/global.odb
grade-engine-route: $(GRADE_ENGINE_DIR)/final/final.odb
grade-engine-gds: $(GRADE_ENGINE_DIR)/final/final.gds
grade-engine-views: $(GRADE_ENGINE_VIEW_SLOW)
grade-top: grade-top-gds
grade-top-place: $(GRADE_TOP_DIR)/place/placed.odb
grade-top-cts: $(GRADE_TOP_DIR)/cts/cts.odb
grade-top-global-route: $(GRADE_TOP_DIR)/route/global.odb
grade-top-route: $(GRADE_TOP_DIR)/final/final.odb
grade-top-gds: $(GRADE_TOP_DIR)/final/final.gds
grade-top-views: $(GRADE_TOP_DIR)/views/$(TOP).lef

# engine synthesis for the grade's period
$(GRADE_ENGINE_DIR)/synth/netlist.inputs: FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(ENGINE_FILES) $(GRADE_ENGINE_SDC) tools/synth.tcl "tools=$(TOOL_VERSIONS)"
$(GRADE_ENGINE_DIR)/synth/netlist.v: $(GRADE_ENGINE_DIR)/synth/netlist.inputs
	@echo "[$(GRADE_ENGINE)] synthesis"
	@rm -rf $(@D)/stages
	@$(call synth,$(ENGINE),$(@D),$(GRADE_ENGINE_SDC),$(SRAM_LIBS),$(ENGINE_FILES))

# grade_stage LEVEL STAGE SCRIPT INPUT OUTPUT FURTHER_INPUTS [CONSTRAINTS]: a stage of either level,
# with the grade's settings and constraints (its functional ones unless named), the grade's build
# folder as the root of the engine views
define grade_stage
$(GRADE_DIR)/$(1)/$(2)/$(notdir $(5)).inputs: FORCE | $(4) $(6)
	@mkdir -p $$(@D)
	@$$(STAMP) $$@ $(4) $(3) $(6) $$(FLOW_COMMON) flow/$(1).tcl flow/$(1)_1200.tcl \
	  $(or $(7),constraints/$(1)_1200/func.sdc) "tools=$$(TOOL_VERSIONS)"
$(GRADE_DIR)/$(1)/$(2)/$(notdir $(5)): $(GRADE_DIR)/$(1)/$(2)/$(notdir $(5)).inputs
	@echo "[$(1)_1200] $(2): $(3)"
	@export DESIGN=$(1) FLOW_SETTINGS=flow/$(1)_1200.tcl SDC=$(or $(7),constraints/$(1)_1200/func.sdc) \
	  IN=$(4) OUT_DB=$$@ OUT_DIR=$$(@D) NETLIST=$(4) BUILD_DIR=$(GRADE_DIR)/$(1) BUILD_ROOT=$(abspath $(GRADE_DIR)) \
	  BASE_FLOORPLAN=$(GRADE_BASE_FLOORPLAN) && \
	  $$(call layout,$(3),$$(@D)/$(basename $(notdir $(5))).log)
endef

# engine layout: the base engine's scripts in the base engine's floorplan, which is read from its
# grid database with only the SRAMs among its components
$(GRADE_BASE_FLOORPLAN).inputs: FORCE | $(ENGINE_DIR)/grid/grid.odb
	@mkdir -p $(@D)
	@$(STAMP) $@ $(ENGINE_DIR)/grid/grid.odb flow/write_floorplan.tcl scripts/floorplan_def.py "tools=$(TOOL_VERSIONS)"
$(GRADE_BASE_FLOORPLAN): $(GRADE_BASE_FLOORPLAN).inputs
	@echo "[$(GRADE_ENGINE)] base floorplan"
	@export DESIGN=$(ENGINE) FLOW_SETTINGS=flow/$(ENGINE).tcl IN=$(ENGINE_DIR)/grid/grid.odb OUT=$(@D)/base_grid.def && \
	  $(call layout,flow/write_floorplan.tcl,$(@D)/base_grid.log)
	@python3 scripts/floorplan_def.py --def $(@D)/base_grid.def --out $@ --macro fakeram_256x64 --macro fakeram_256x128

$(eval $(call grade_stage,$(ENGINE),floorplan,flow/floorplan_final_engine.tcl,$(GRADE_ENGINE_DIR)/synth/netlist.v,floorplan.odb,flow/taps.tcl $(GRADE_BASE_FLOORPLAN)))
$(eval $(call grade_stage,$(ENGINE),scan,flow/scan_swap.tcl,$(GRADE_ENGINE_DIR)/floorplan/floorplan.odb,swapped.odb,))
$(eval $(call grade_stage,$(ENGINE),place,flow/global_place.tcl,$(GRADE_ENGINE_DIR)/scan/swapped.odb,global.odb,))
$(eval $(call grade_stage,$(ENGINE),scan,flow/scan_stitch.tcl,$(GRADE_ENGINE_DIR)/place/global.odb,stitched.odb,))
$(eval $(call grade_stage,$(ENGINE),place,flow/place.tcl,$(GRADE_ENGINE_DIR)/scan/stitched.odb,placed.odb,))
$(eval $(call grade_stage,$(ENGINE),cts,flow/clock_tree.tcl,$(GRADE_ENGINE_DIR)/place/placed.odb,cts.odb,flow/checks.tcl flow/reports.tcl))
$(eval $(call grade_stage,$(ENGINE),route,flow/global_route.tcl,$(GRADE_ENGINE_DIR)/cts/cts.odb,global.odb,flow/checks.tcl flow/reports.tcl))
$(eval $(call grade_stage,$(ENGINE),route,flow/detailed_route.tcl,$(GRADE_ENGINE_DIR)/route/global.odb,routed.odb,))
$(eval $(call grade_stage,$(ENGINE),final,flow/finish.tcl,$(GRADE_ENGINE_DIR)/route/routed.odb,final.odb,flow/checks.tcl flow/reports.tcl))

$(GRADE_ENGINE_DIR)/place/placed.def: $(GRADE_ENGINE_DIR)/place/placed.odb
$(GRADE_ENGINE_DIR)/scan/stitched.v: $(GRADE_ENGINE_DIR)/scan/stitched.odb
$(GRADE_ENGINE_DIR)/final/final.def: $(GRADE_ENGINE_DIR)/final/final.odb

# engine GDS, merged as the base engine's
$(GRADE_ENGINE_DIR)/final/final.gds.inputs: FORCE | $(GRADE_ENGINE_DIR)/final/final.def
	@$(STAMP) $@ $(GRADE_ENGINE_DIR)/final/final.def scripts/merge_gds.py $(GDS_LEFS) $(GDS_CELLS)
$(GRADE_ENGINE_DIR)/final/final.gds: $(GRADE_ENGINE_DIR)/final/final.gds.inputs
	@echo "[$(GRADE_ENGINE)] gds"
	@$(PYTHON_EXE) scripts/merge_gds.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --def $(GRADE_ENGINE_DIR)/final/final.def \
	  $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) --empty '^fakeram_' --out $@ > $(@D)/gds.log 2>&1 \
	  || { tail -5 $(@D)/gds.log; exit 1; }

# engine views, a session for each corner
$(GRADE_ENGINE_DIR)/views/views.inputs: FORCE | $(GRADE_ENGINE_DIR)/final/final.odb
	@mkdir -p $(@D)
	@$(STAMP) $@ $(GRADE_ENGINE_DIR)/final/final.odb flow/views.tcl scripts/abstract_pin_obs.py $(FLOW_COMMON) \
	  flow/$(ENGINE).tcl $(GRADE_ENGINE_SETTINGS) $(GRADE_ENGINE_SDC) "tools=$(TOOL_VERSIONS)"
$(GRADE_ENGINE_DIR)/views/$(ENGINE).lef: $(GRADE_ENGINE_DIR)/views/views.inputs
	@echo "[$(GRADE_ENGINE)] views"
	@for corner in SS TT FF; do \
	  export DESIGN=$(ENGINE) FLOW_SETTINGS=$(GRADE_ENGINE_SETTINGS) SDC=$(GRADE_ENGINE_SDC) \
	    IN=$(GRADE_ENGINE_DIR)/final/final.odb OUT_DIR=$(@D) VIEW_CORNER=$$corner && \
	  $(call layout,flow/views.tcl,$(@D)/views_$$corner.log) || exit 1; \
	done
	@python3 scripts/abstract_pin_obs.py $(@D)/$(ENGINE).abstract.lef $@
$(GRADE_ENGINE_VIEW_SLOW) $(GRADE_ENGINE_DIR)/views/$(ENGINE)_tt.lib $(GRADE_ENGINE_DIR)/views/$(ENGINE)_ff.lib: $(GRADE_ENGINE_DIR)/views/$(ENGINE).lef

# top synthesis against the grade engine's slow view
$(GRADE_TOP_DIR)/synth/netlist.inputs: FORCE | $(GRADE_ENGINE_VIEW_SLOW)
	@mkdir -p $(@D)
	@$(STAMP) $@ $(TOP_FILES) $(GRADE_ENGINE_VIEW_SLOW) $(GRADE_TOP_LAYOUT_SDC) tools/synth.tcl "tools=$(TOOL_VERSIONS)" "keep=$(TOP_KEEP_NETS)"
$(GRADE_TOP_DIR)/synth/netlist.v: $(GRADE_TOP_DIR)/synth/netlist.inputs
	@echo "[$(GRADE_TOP)] synthesis"
	@rm -rf $(@D)/stages
	@SYNTH_BLACKBOXES=$(ENGINE) SYNTH_KEEP_NETS='$(TOP_KEEP_NETS)' $(call synth,$(TOP),$(@D),$(GRADE_TOP_LAYOUT_SDC),$(SRAM_LIBS) $(GRADE_ENGINE_VIEW_SLOW),$(TOP_FILES))

# top layout: the base top's scripts in release 1.1's outline, with the grade engine's views
GRADE_TOP_CHECKS := $(TOP_CHECKS) $(GRADE_ENGINE_DIR)/views/$(ENGINE).lef $(GRADE_ENGINE_VIEW_SLOW) $(GRADE_ENGINE_DIR)/views/$(ENGINE)_ff.lib
$(eval $(call grade_stage,$(TOP),floorplan,flow/floorplan_top.tcl,$(GRADE_TOP_DIR)/synth/netlist.v,floorplan.odb,flow/taps.tcl $(GRADE_TOP_CHECKS),$(GRADE_TOP_LAYOUT_SDC)))
$(eval $(call grade_stage,$(TOP),grid,flow/grid.tcl,$(GRADE_TOP_DIR)/floorplan/floorplan.odb,grid.odb,flow/grid_upper.tcl,$(GRADE_TOP_LAYOUT_SDC)))
$(eval $(call grade_stage,$(TOP),scan,flow/scan_swap.tcl,$(GRADE_TOP_DIR)/grid/grid.odb,swapped.odb,,$(GRADE_TOP_LAYOUT_SDC)))
$(eval $(call grade_stage,$(TOP),place,flow/global_place.tcl,$(GRADE_TOP_DIR)/scan/swapped.odb,global.odb,,$(GRADE_TOP_LAYOUT_SDC)))
$(eval $(call grade_stage,$(TOP),scan,flow/scan_stitch.tcl,$(GRADE_TOP_DIR)/place/global.odb,stitched.odb,flow/scan_order_top.tcl,$(GRADE_TOP_LAYOUT_SDC)))
$(eval $(call grade_stage,$(TOP),place,flow/place_top.tcl,$(GRADE_TOP_DIR)/scan/stitched.odb,placed.odb,$(GRADE_TOP_CHECKS),$(GRADE_TOP_LAYOUT_SDC)))
$(eval $(call grade_stage,$(TOP),cts,flow/clock_tree_top.tcl,$(GRADE_TOP_DIR)/place/placed.odb,cts.odb,$(GRADE_TOP_CHECKS),$(GRADE_TOP_LAYOUT_SDC)))
$(eval $(call grade_stage,$(TOP),route,flow/global_route_top.tcl,$(GRADE_TOP_DIR)/cts/cts.odb,global.odb,$(GRADE_TOP_CHECKS),$(GRADE_TOP_LAYOUT_SDC)))
$(eval $(call grade_stage,$(TOP),route,flow/detailed_route_top.tcl,$(GRADE_TOP_DIR)/route/global.odb,routed.odb,flow/checks_top.tcl,$(GRADE_TOP_LAYOUT_SDC)))
# the header inputs' hold repaired on the routed top against the top timed with the engines flat:
# the routed top's and the grade engine's netlists and wires, the register that the port budgets
# then count from, and the ECO that repairs against it
GRADE_ENGINE_FLAT := $(GRADE_ENGINE_DIR)/flat/$(ENGINE)
$(GRADE_ENGINE_FLAT).inputs: FORCE | $(GRADE_ENGINE_DIR)/final/final.odb
	@mkdir -p $(@D)
	@$(STAMP) $@ $(GRADE_ENGINE_DIR)/final/final.odb flow/flat_parts.tcl $(FLOW_COMMON) flow/$(ENGINE).tcl \
	  $(GRADE_ENGINE_SETTINGS) "tools=$(TOOL_VERSIONS)"
$(GRADE_ENGINE_FLAT).spef: $(GRADE_ENGINE_FLAT).inputs
	@echo "[$(GRADE_ENGINE)] netlist and wires for flat timing"
	@export DESIGN=$(ENGINE) FLOW_SETTINGS=$(GRADE_ENGINE_SETTINGS) IN=$(GRADE_ENGINE_DIR)/final/final.odb OUT_DIR=$(@D) && \
	  $(call layout,flow/flat_parts.tcl,$(@D)/flat_parts.log)

GRADE_HOLD_DIR := $(GRADE_TOP_DIR)/hold
$(GRADE_HOLD_DIR)/routed.odb.inputs: FORCE | $(GRADE_TOP_DIR)/route/routed.odb $(GRADE_ENGINE_FLAT).spef
	@mkdir -p $(@D)
	@$(STAMP) $@ $(GRADE_TOP_DIR)/route/routed.odb $(GRADE_ENGINE_FLAT).spef $(GRADE_ENGINE_FLAT).v flow/flat_parts.tcl \
	  flow/flat_reference.tcl scripts/check_flat_design.tcl flow/eco_hold.tcl $(GRADE_TOP_CHECKS) $(FLOW_COMMON) \
	  flow/$(TOP).tcl $(GRADE_TOP_SETTINGS) $(GRADE_TOP_SDC) "tools=$(TOOL_VERSIONS)"
$(GRADE_HOLD_DIR)/routed.odb: $(GRADE_HOLD_DIR)/routed.odb.inputs
	@echo "[$(GRADE_TOP)] hold: flow/flat_reference.tcl, flow/eco_hold.tcl"
	@$(call grade_flat_reference,$(GRADE_TOP_DIR)/route/routed.odb,$(@D)/before)
	@export DESIGN=$(TOP) FLOW_SETTINGS=$(GRADE_TOP_SETTINGS) SDC=$(GRADE_TOP_SDC) IN=$(GRADE_TOP_DIR)/route/routed.odb \
	  OUT_DB=$@ OUT_DIR=$(@D) BUILD_DIR=$(GRADE_TOP_DIR) BUILD_ROOT=$(abspath $(GRADE_DIR)) \
	  FLAT_REFERENCE=$(@D)/before/reference.txt && \
	  $(call layout,flow/eco_hold.tcl,$(@D)/hold.log)
	@$(call grade_flat_reference,$@,$(@D)/after)
	@grep -h "^flat: " $(@D)/before/reference.log $(@D)/after/reference.log

# grade_flat_reference TOP_DB FOLDER: the top's netlist and wires, timed with the grade engine's flat
define grade_flat_reference
mkdir -p $(2) && \
export DESIGN=$(TOP) FLOW_SETTINGS=$(GRADE_TOP_SETTINGS) IN=$(1) OUT_DIR=$(2) BUILD_DIR=$(GRADE_TOP_DIR) \
  BUILD_ROOT=$(abspath $(GRADE_DIR)) && \
$(call layout,flow/flat_parts.tcl,$(2)/flat_parts.log) && \
export CHECK_TOP=$(TOP) CHECK_NETLISTS="$(2)/$(TOP).v $(GRADE_ENGINE_FLAT).v" CHECK_SDC=$(GRADE_TOP_SDC) \
  CHECK_CORNERS="SS FF" CHECK_BLOCK_INSTANCES="$$(python3 scripts/engine_instances.py $(2)/$(TOP).v $(ENGINE))" \
  CHECK_SPEF_SS=$(2)/$(TOP).spef CHECK_SPEF_FF=$(2)/$(TOP).spef \
  CHECK_BLOCK_SPEF_SS=$(GRADE_ENGINE_FLAT).spef CHECK_BLOCK_SPEF_FF=$(GRADE_ENGINE_FLAT).spef OUT_FILE=$(2)/reference.txt && \
$(call layout,flow/flat_reference.tcl,$(2)/reference.log)
endef

# the reset's entry timed and repaired on the routed top, then fill
$(eval $(call grade_stage,$(TOP),reset,flow/eco_reset.tcl,$(GRADE_HOLD_DIR)/routed.odb,routed.odb,$(GRADE_TOP_CHECKS)))
$(eval $(call grade_stage,$(TOP),final,flow/finish_top.tcl,$(GRADE_TOP_DIR)/reset/routed.odb,final.odb,$(GRADE_TOP_CHECKS)))

$(GRADE_TOP_DIR)/place/placed.def: $(GRADE_TOP_DIR)/place/placed.odb
$(GRADE_TOP_DIR)/final/final.def: $(GRADE_TOP_DIR)/final/final.odb

# top GDS, with the grade engine's GDS and abstract
GRADE_TOP_GDS_LEFS := $(GDS_LEFS) $(abspath $(GRADE_ENGINE_DIR)/views/$(ENGINE).lef)
GRADE_TOP_GDS := $(GDS_CELLS) $(GRADE_ENGINE_DIR)/final/final.gds
$(GRADE_TOP_DIR)/final/final.gds.inputs: FORCE | $(GRADE_TOP_DIR)/final/final.def $(GRADE_ENGINE_DIR)/final/final.gds
	@$(STAMP) $@ $(GRADE_TOP_DIR)/final/final.def scripts/merge_gds.py $(GRADE_TOP_GDS_LEFS) $(GRADE_TOP_GDS)
$(GRADE_TOP_DIR)/final/final.gds: $(GRADE_TOP_DIR)/final/final.gds.inputs
	@echo "[$(GRADE_TOP)] gds"
	@$(PYTHON_EXE) scripts/merge_gds.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --def $(GRADE_TOP_DIR)/final/final.def \
	  $(addprefix --lef ,$(GRADE_TOP_GDS_LEFS)) $(addprefix --gds ,$(GRADE_TOP_GDS)) --empty '^fakeram_' --out $@ > $(@D)/gds.log 2>&1 \
	  || { tail -5 $(@D)/gds.log; exit 1; }

# the top's own abstract and timing views, a session for each corner
$(GRADE_TOP_DIR)/views/views.inputs: FORCE | $(GRADE_TOP_DIR)/final/final.odb
	@mkdir -p $(@D)
	@$(STAMP) $@ $(GRADE_TOP_DIR)/final/final.odb $(GRADE_ENGINE_DIR)/views/$(ENGINE).lef $(GRADE_ENGINE_VIEW_SLOW) \
	  flow/views.tcl scripts/abstract_pin_obs.py $(FLOW_COMMON) flow/$(TOP).tcl $(GRADE_TOP_SETTINGS) $(GRADE_TOP_SDC) \
	  "tools=$(TOOL_VERSIONS)"
$(GRADE_TOP_DIR)/views/$(TOP).lef: $(GRADE_TOP_DIR)/views/views.inputs
	@echo "[$(GRADE_TOP)] views"
	@for corner in SS TT FF; do \
	  export DESIGN=$(TOP) FLOW_SETTINGS=$(GRADE_TOP_SETTINGS) SDC=$(GRADE_TOP_SDC) BUILD_ROOT=$(abspath $(GRADE_DIR)) \
	    IN=$(GRADE_TOP_DIR)/final/final.odb OUT_DIR=$(@D) VIEW_CORNER=$$corner && \
	  $(call layout,flow/views.tcl,$(@D)/views_$$corner.log) || exit 1; \
	done
	@python3 scripts/abstract_pin_obs.py $(@D)/$(TOP).abstract.lef $@

# pictures of the placed and the final top
grade-top-images: $(GRADE_TOP_DIR)/place/placed.def $(GRADE_TOP_DIR)/final/final.def
	@for stage in place/placed final/final; do \
	  QT_QPA_PLATFORM=offscreen DESIGN=$(TOP) FLOW_SETTINGS=$(GRADE_TOP_SETTINGS) BUILD_DIR=$(GRADE_TOP_DIR) \
	    BUILD_ROOT=$(abspath $(GRADE_DIR)) IMAGE_DEF=$$stage \
	    openroad -exit -no_splash -no_init flow/images_top.tcl > $(GRADE_TOP_DIR)/images.log 2>&1 \
	    || { tail -5 $(GRADE_TOP_DIR)/images.log; exit 1; }; \
	done

# each level to GDS and views, then its whole sign-off; the engine's frozen comparison reads the
# base engine's routed layout
signoff-engine-grade:
	$(MAKE) --no-print-directory grade-engine engine-route LAYOUT_THREADS=8
	signoff run signoff/$(GRADE_ENGINE).toml -j $(SIGNOFF_JOBS) --out build/signoff/$(GRADE_ENGINE)

signoff-top-grade:
	$(MAKE) --no-print-directory grade-top grade-top-views LAYOUT_THREADS=8
	signoff run signoff/$(GRADE_TOP).toml -j $(SIGNOFF_JOBS) --out build/signoff/$(GRADE_TOP)

# where the reset ECO's cells sit in the grade top
.PHONY: grade-top-reset-image
grade-top-reset-image: $(GRADE_TOP_DIR)/final/final.def
	@mkdir -p $(GRADE_TOP_DIR)/images
	@$(PYTHON_EXE) scripts/eco_picture.py --def $(GRADE_TOP_DIR)/final/final.def --cells $(GRADE_TOP_DIR)/reset/reset_cells.txt \
	  --macro-size 279.45 86.40 --out $(GRADE_TOP_DIR)/images/reset_placement.png
