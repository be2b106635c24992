# final revision at the 1.2 GHz speed grade: the final sources timed at 833.33 ps as two levels of
# their own. The engine is laid out in the base engine's floorplan with every pin where the base
# engine has it, and the top is the speed grade's routed top with the decoder change as a functional ECO.

FINAL_GRADE_DIR := build/final_1200
FINAL_GRADE_ENGINE := $(ENGINE)_final_1200
FINAL_GRADE_TOP := $(TOP)_final_1200
FINAL_GRADE_ENGINE_DIR := $(FINAL_GRADE_DIR)/$(ENGINE)
FINAL_GRADE_TOP_DIR := $(FINAL_GRADE_DIR)/$(TOP)
FINAL_GRADE_ENGINE_SDC := constraints/$(FINAL_GRADE_ENGINE)/func.sdc
FINAL_GRADE_ENGINE_SETTINGS := flow/$(FINAL_GRADE_ENGINE).tcl
FINAL_GRADE_TOP_SETTINGS := flow/$(FINAL_GRADE_TOP).tcl
FINAL_GRADE_ENGINE_VIEW_SLOW := $(FINAL_GRADE_ENGINE_DIR)/views/$(ENGINE)_ss.lib
FINAL_GRADE_ENGINE_FILES := $(shell python3 scripts/design_files.py designs/$(FINAL_GRADE_ENGINE).json)
FINAL_GRADE_TOP_FILES := $(shell python3 scripts/design_files.py designs/$(FINAL_GRADE_TOP).json)
# the patched copy of the sources that final.mk makes
FINAL_GRADE_SOURCES := build/final/sources.done

# the layouts repeat exactly at a fixed thread count
$(FINAL_GRADE_DIR)/%: LAYOUT_THREADS := 8

.PHONY: final-grade-engine final-grade-engine-place final-grade-engine-cts final-grade-engine-global-route \
        final-grade-engine-route final-grade-engine-gds final-grade-engine-views final-grade-top-patch \
        final-grade-top-trial final-grade-top-eco final-grade-top-gds final-grade-top-views \
        signoff-engine-final-grade signoff-top-final-grade final-grade-engine-address

final-grade-engine: final-grade-engine-gds final-grade-engine-views
final-grade-engine-place: $(FINAL_GRADE_ENGINE_DIR)/place/placed.odb
final-grade-engine-cts: $(FINAL_GRADE_ENGINE_DIR)/cts/cts.odb
final-grade-engine-global-route: $(FINAL_GRADE_ENGINE_DIR)/route/global.odb
final-grade-engine-route: $(FINAL_GRADE_ENGINE_DIR)/final/final.odb
final-grade-engine-gds: $(FINAL_GRADE_ENGINE_DIR)/final/final.gds
final-grade-engine-views: $(FINAL_GRADE_ENGINE_VIEW_SLOW)

# engine synthesis of the final sources for the grade's period
$(FINAL_GRADE_ENGINE_DIR)/synth/netlist.inputs: FORCE | $(FINAL_GRADE_SOURCES)
	@mkdir -p $(@D)
	@$(STAMP) $@ $(FINAL_GRADE_ENGINE_FILES) $(FINAL_GRADE_ENGINE_SDC) tools/synth.tcl "tools=$(TOOL_VERSIONS)"
$(FINAL_GRADE_ENGINE_DIR)/synth/netlist.v: $(FINAL_GRADE_ENGINE_DIR)/synth/netlist.inputs
	@echo "[$(FINAL_GRADE_ENGINE)] synthesis"
	@rm -rf $(@D)/stages
	@$(call synth,$(ENGINE),$(@D),$(FINAL_GRADE_ENGINE_SDC),$(SRAM_LIBS),$(FINAL_GRADE_ENGINE_FILES))

# final_grade_stage STAGE SCRIPT INPUT OUTPUT FURTHER_INPUTS: an engine stage with the level's own
# settings and constraints, in the base engine's floorplan as the grade engine reads it
define final_grade_stage
$(FINAL_GRADE_ENGINE_DIR)/$(1)/$(notdir $(4)).inputs: FORCE | $(3) $(5)
	@mkdir -p $$(@D)
	@$$(STAMP) $$@ $(3) $(2) $(5) $$(FLOW_COMMON) flow/$(ENGINE).tcl $(GRADE_ENGINE_SETTINGS) \
	  $(FINAL_GRADE_ENGINE_SETTINGS) $(FINAL_GRADE_ENGINE_SDC) "tools=$$(TOOL_VERSIONS)"
$(FINAL_GRADE_ENGINE_DIR)/$(1)/$(notdir $(4)): $(FINAL_GRADE_ENGINE_DIR)/$(1)/$(notdir $(4)).inputs
	@echo "[$(FINAL_GRADE_ENGINE)] $(1): $(2)"
	@export DESIGN=$(ENGINE) FLOW_SETTINGS=$(FINAL_GRADE_ENGINE_SETTINGS) SDC=$(FINAL_GRADE_ENGINE_SDC) \
	  IN=$(3) OUT_DB=$$@ OUT_DIR=$$(@D) NETLIST=$(3) BUILD_DIR=$(FINAL_GRADE_ENGINE_DIR) \
	  BUILD_ROOT=$(abspath $(FINAL_GRADE_DIR)) BASE_FLOORPLAN=$(GRADE_BASE_FLOORPLAN) && \
	  $$(call layout,$(2),$$(@D)/$(basename $(notdir $(4))).log)
endef

$(eval $(call final_grade_stage,floorplan,flow/floorplan_final_engine.tcl,$(FINAL_GRADE_ENGINE_DIR)/synth/netlist.v,floorplan.odb,flow/taps.tcl $(GRADE_BASE_FLOORPLAN)))
$(eval $(call final_grade_stage,scan,flow/scan_swap.tcl,$(FINAL_GRADE_ENGINE_DIR)/floorplan/floorplan.odb,swapped.odb,))
$(eval $(call final_grade_stage,place,flow/global_place.tcl,$(FINAL_GRADE_ENGINE_DIR)/scan/swapped.odb,global.odb,))
$(eval $(call final_grade_stage,scan,flow/scan_stitch.tcl,$(FINAL_GRADE_ENGINE_DIR)/place/global.odb,stitched.odb,))
$(eval $(call final_grade_stage,place,flow/place.tcl,$(FINAL_GRADE_ENGINE_DIR)/scan/stitched.odb,placed.odb,))
$(eval $(call final_grade_stage,cts,flow/clock_tree.tcl,$(FINAL_GRADE_ENGINE_DIR)/place/placed.odb,cts.odb,flow/checks.tcl flow/reports.tcl))
$(eval $(call final_grade_stage,route,flow/global_route.tcl,$(FINAL_GRADE_ENGINE_DIR)/cts/cts.odb,global.odb,flow/checks.tcl flow/reports.tcl))
$(eval $(call final_grade_stage,route,flow/detailed_route.tcl,$(FINAL_GRADE_ENGINE_DIR)/route/global.odb,routed.odb,))
# the layout's own edits on the routed engine (flow/eco_engine.tcl), then fill
$(eval $(call final_grade_stage,eco,flow/eco_engine.tcl,$(FINAL_GRADE_ENGINE_DIR)/route/routed.odb,routed.odb,flow/checks.tcl flow/checks_top.tcl))
$(eval $(call final_grade_stage,final,flow/finish.tcl,$(FINAL_GRADE_ENGINE_DIR)/eco/routed.odb,final.odb,flow/checks.tcl flow/reports.tcl))

$(FINAL_GRADE_ENGINE_DIR)/place/placed.def: $(FINAL_GRADE_ENGINE_DIR)/place/placed.odb
$(FINAL_GRADE_ENGINE_DIR)/scan/stitched.v: $(FINAL_GRADE_ENGINE_DIR)/scan/stitched.odb
$(FINAL_GRADE_ENGINE_DIR)/final/final.def: $(FINAL_GRADE_ENGINE_DIR)/final/final.odb

# engine GDS, merged as the base engine's
$(FINAL_GRADE_ENGINE_DIR)/final/final.gds.inputs: FORCE | $(FINAL_GRADE_ENGINE_DIR)/final/final.def
	@$(STAMP) $@ $(FINAL_GRADE_ENGINE_DIR)/final/final.def scripts/merge_gds.py $(GDS_LEFS) $(GDS_CELLS)
$(FINAL_GRADE_ENGINE_DIR)/final/final.gds: $(FINAL_GRADE_ENGINE_DIR)/final/final.gds.inputs
	@echo "[$(FINAL_GRADE_ENGINE)] gds"
	@$(PYTHON_EXE) scripts/merge_gds.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --def $(FINAL_GRADE_ENGINE_DIR)/final/final.def \
	  $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) --empty '^fakeram_' --out $@ > $(@D)/gds.log 2>&1 \
	  || { tail -5 $(@D)/gds.log; exit 1; }

# engine views, a session for each corner
$(FINAL_GRADE_ENGINE_DIR)/views/views.inputs: FORCE | $(FINAL_GRADE_ENGINE_DIR)/final/final.odb
	@mkdir -p $(@D)
	@$(STAMP) $@ $(FINAL_GRADE_ENGINE_DIR)/final/final.odb flow/views.tcl scripts/abstract_pin_obs.py $(FLOW_COMMON) \
	  flow/$(ENGINE).tcl $(GRADE_ENGINE_SETTINGS) $(FINAL_GRADE_ENGINE_SETTINGS) $(FINAL_GRADE_ENGINE_SDC) "tools=$(TOOL_VERSIONS)"
$(FINAL_GRADE_ENGINE_DIR)/views/$(ENGINE).lef: $(FINAL_GRADE_ENGINE_DIR)/views/views.inputs
	@echo "[$(FINAL_GRADE_ENGINE)] views"
	@for corner in SS TT FF; do \
	  export DESIGN=$(ENGINE) FLOW_SETTINGS=$(FINAL_GRADE_ENGINE_SETTINGS) SDC=$(FINAL_GRADE_ENGINE_SDC) \
	    IN=$(FINAL_GRADE_ENGINE_DIR)/final/final.odb OUT_DIR=$(@D) VIEW_CORNER=$$corner && \
	  $(call layout,flow/views.tcl,$(@D)/views_$$corner.log) || exit 1; \
	done
	@python3 scripts/abstract_pin_obs.py $(@D)/$(ENGINE).abstract.lef $@
$(FINAL_GRADE_ENGINE_VIEW_SLOW) $(FINAL_GRADE_ENGINE_DIR)/views/$(ENGINE)_tt.lib $(FINAL_GRADE_ENGINE_DIR)/views/$(ENGINE)_ff.lib: $(FINAL_GRADE_ENGINE_DIR)/views/$(ENGINE).lef

# top synthesis of the final sources against the grade engine's slow view, whose pins the final
# engine keeps; the view is read as it stands and never rebuilt from here. The grade top's
# constraints take the bound on the decoder change's cones (cones.sdc) for this synthesis alone.
FINAL_GRADE_CONES_SDC := constraints/$(FINAL_GRADE_TOP)/cones.sdc
$(FINAL_GRADE_TOP_DIR)/synth/netlist.inputs: FORCE | $(FINAL_GRADE_SOURCES) $(GRADE_ENGINE_VIEW_SLOW)
	@mkdir -p $(@D)
	@$(STAMP) $@ $(FINAL_GRADE_TOP_FILES) $(GRADE_ENGINE_VIEW_SLOW) $(GRADE_TOP_SDC) $(FINAL_GRADE_CONES_SDC) tools/synth.tcl \
	  "tools=$(TOOL_VERSIONS)" "keep=$(TOP_KEEP_NETS)"
$(FINAL_GRADE_TOP_DIR)/synth/netlist.v: $(FINAL_GRADE_TOP_DIR)/synth/netlist.inputs
	@echo "[$(FINAL_GRADE_TOP)] synthesis"
	@rm -rf $(@D)/stages
	@cat $(GRADE_TOP_SDC) $(FINAL_GRADE_CONES_SDC) > $(@D)/synth.sdc
	@SYNTH_BLACKBOXES=$(ENGINE) SYNTH_KEEP_NETS='$(TOP_KEEP_NETS)' $(call synth,$(TOP),$(@D),$(@D)/synth.sdc,$(SRAM_LIBS) $(GRADE_ENGINE_VIEW_SLOW),$(FINAL_GRADE_TOP_FILES))

# the changed endpoints against the grade top's synthesis, their cones and the patch's proof
FINAL_GRADE_ECO_DIR := $(FINAL_GRADE_TOP_DIR)/eco
FINAL_GRADE_ECO_LIBS := $(SRAM_LIBS) $(abspath $(GRADE_ENGINE_VIEW_SLOW))
final-grade-top-patch: $(FINAL_GRADE_ECO_DIR)/patch.tcl
$(FINAL_GRADE_ECO_DIR)/patch.inputs: FORCE | $(FINAL_GRADE_TOP_DIR)/synth/netlist.v $(GRADE_TOP_DIR)/synth/netlist.v
	@mkdir -p $(@D)
	@$(STAMP) $@ $(FINAL_GRADE_TOP_FILES) $(GRADE_TOP_DIR)/synth/netlist.v $(FINAL_GRADE_TOP_DIR)/synth/netlist.v $(GRADE_ENGINE_VIEW_SLOW) \
	  scripts/eco_cones.py tools/eco_diff.sh tools/eco_points.py tools/equivalence.sh scripts/strip_ports.py "tools=$(TOOL_VERSIONS)"
$(FINAL_GRADE_ECO_DIR)/patch.tcl: $(FINAL_GRADE_ECO_DIR)/patch.inputs
	@echo "[$(FINAL_GRADE_TOP)] changed cones, patch and its proof"
	@tools/eco_diff.sh "$(FINAL_GRADE_TOP_FILES)" $(GRADE_TOP_DIR)/synth/netlist.v $(FINAL_GRADE_TOP_DIR)/synth/netlist.v $(@D) \
	  "$(FINAL_GRADE_ECO_LIBS)" "$(ENGINE) $(FINAL_MACROS)" "$(ECO_INSTANCES)" > $(@D)/eco_diff.log 2>&1 \
	  || { tail -20 $(@D)/eco_diff.log; exit 1; }
	@cat $(@D)/result.txt

# final_grade_eco FOLDER ENGINE_BUILD_ROOT: the ECO on the grade top's routed layout, read with the
# engine views under ENGINE_BUILD_ROOT. The trial takes the grade engine's views, which the ECO does
# not depend on, and the level the final engine's.
define final_grade_eco
$(1)/final.inputs: FORCE | $(FINAL_GRADE_ECO_DIR)/patch.tcl $(GRADE_TOP_DIR)/final/final.def $(2)/pcl_engine/views/$(ENGINE).lef
	@mkdir -p $$(@D)
	@$$(STAMP) $$@ $(FINAL_GRADE_ECO_DIR)/patch.tcl $(GRADE_TOP_DIR)/final/final.def $(2)/pcl_engine/views/$(ENGINE).lef \
	  $(2)/pcl_engine/views/$(ENGINE)_ss.lib $(2)/pcl_engine/views/$(ENGINE)_ff.lib \
	  flow/eco_top.tcl $$(TOP_CHECKS) $$(FLOW_COMMON) flow/$$(TOP).tcl $$(GRADE_TOP_SETTINGS) $$(FINAL_GRADE_TOP_SETTINGS) \
	  $$(GRADE_TOP_SDC) "tools=$$(TOOL_VERSIONS)"
$(1)/final.odb: $(1)/final.inputs
	@echo "[$$(FINAL_GRADE_TOP)] eco in $(1): flow/eco_top.tcl"
	@export DESIGN=$$(TOP) FLOW_SETTINGS=$$(FINAL_GRADE_TOP_SETTINGS) SDC=$$(GRADE_TOP_SDC) BUILD_ROOT=$(abspath $(2)) \
	  IN_DEF=$$(GRADE_TOP_DIR)/final/final.def PATCH=$$(FINAL_GRADE_ECO_DIR)/patch.tcl OUT_DB=$$@ OUT_DIR=$$(@D) && \
	  $$(call layout,flow/eco_top.tcl,$$(@D)/eco.log)
$(1)/final.def: $(1)/final.odb
endef

$(eval $(call final_grade_eco,$(FINAL_GRADE_TOP_DIR)/trial,$(GRADE_DIR)))
$(eval $(call final_grade_eco,$(FINAL_GRADE_TOP_DIR)/final,$(FINAL_GRADE_DIR)))

final-grade-top-trial: $(FINAL_GRADE_TOP_DIR)/trial/final.odb
final-grade-top-eco: $(FINAL_GRADE_TOP_DIR)/final/final.odb
final-grade-top-gds: $(FINAL_GRADE_TOP_DIR)/final/final.gds
final-grade-top-views: $(FINAL_GRADE_TOP_DIR)/views/$(TOP).lef

# top GDS, with the final grade engine's GDS and abstract
FINAL_GRADE_TOP_GDS_LEFS := $(GDS_LEFS) $(abspath $(FINAL_GRADE_ENGINE_DIR)/views/$(ENGINE).lef)
FINAL_GRADE_TOP_GDS := $(GDS_CELLS) $(FINAL_GRADE_ENGINE_DIR)/final/final.gds
$(FINAL_GRADE_TOP_DIR)/final/final.gds.inputs: FORCE | $(FINAL_GRADE_TOP_DIR)/final/final.def $(FINAL_GRADE_ENGINE_DIR)/final/final.gds
	@$(STAMP) $@ $(FINAL_GRADE_TOP_DIR)/final/final.def scripts/merge_gds.py $(FINAL_GRADE_TOP_GDS_LEFS) $(FINAL_GRADE_TOP_GDS)
$(FINAL_GRADE_TOP_DIR)/final/final.gds: $(FINAL_GRADE_TOP_DIR)/final/final.gds.inputs
	@echo "[$(FINAL_GRADE_TOP)] gds"
	@$(PYTHON_EXE) scripts/merge_gds.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --def $(FINAL_GRADE_TOP_DIR)/final/final.def \
	  $(addprefix --lef ,$(FINAL_GRADE_TOP_GDS_LEFS)) $(addprefix --gds ,$(FINAL_GRADE_TOP_GDS)) --empty '^fakeram_' --out $@ > $(@D)/gds.log 2>&1 \
	  || { tail -5 $(@D)/gds.log; exit 1; }

# the top's own abstract and timing views, a session for each corner
$(FINAL_GRADE_TOP_DIR)/views/views.inputs: FORCE | $(FINAL_GRADE_TOP_DIR)/final/final.odb
	@mkdir -p $(@D)
	@$(STAMP) $@ $(FINAL_GRADE_TOP_DIR)/final/final.odb $(FINAL_GRADE_ENGINE_DIR)/views/$(ENGINE).lef $(FINAL_GRADE_ENGINE_VIEW_SLOW) \
	  flow/views.tcl scripts/abstract_pin_obs.py $(FLOW_COMMON) flow/$(TOP).tcl $(GRADE_TOP_SETTINGS) $(FINAL_GRADE_TOP_SETTINGS) \
	  $(GRADE_TOP_SDC) "tools=$(TOOL_VERSIONS)"
$(FINAL_GRADE_TOP_DIR)/views/$(TOP).lef: $(FINAL_GRADE_TOP_DIR)/views/views.inputs
	@echo "[$(FINAL_GRADE_TOP)] views"
	@for corner in SS TT FF; do \
	  export DESIGN=$(TOP) FLOW_SETTINGS=$(FINAL_GRADE_TOP_SETTINGS) SDC=$(GRADE_TOP_SDC) BUILD_ROOT=$(abspath $(FINAL_GRADE_DIR)) \
	    IN=$(FINAL_GRADE_TOP_DIR)/final/final.odb OUT_DIR=$(@D) VIEW_CORNER=$$corner && \
	  $(call layout,flow/views.tcl,$(@D)/views_$$corner.log) || exit 1; \
	done
	@python3 scripts/abstract_pin_obs.py $(@D)/$(TOP).abstract.lef $@

# each level to GDS and views, then its whole sign-off; the engine's frozen comparison reads the
# base engine's routed layout
signoff-engine-final-grade:
	$(MAKE) --no-print-directory final-grade-engine engine-route LAYOUT_THREADS=8
	signoff run signoff/$(FINAL_GRADE_ENGINE).toml -j $(SIGNOFF_JOBS) --out build/signoff/$(FINAL_GRADE_ENGINE)

signoff-top-final-grade:
	$(MAKE) --no-print-directory final-grade-top-gds final-grade-top-views LAYOUT_THREADS=8
	signoff run signoff/$(FINAL_GRADE_TOP).toml -j $(SIGNOFF_JOBS) --out build/signoff/$(FINAL_GRADE_TOP)

# child-address slack at SS after hold repair and routed, against the period and against the base
# engines' 683.33 ps line, which this level reports and does not bind
.PHONY: final-grade-engine-address
final-grade-engine-address: $(FINAL_GRADE_ENGINE_DIR)/cts/cts.odb $(FINAL_GRADE_ENGINE_DIR)/final/final.odb
	@for stage in cts final; do \
	  awk -v stage=$$stage '/^address_setup_/ { found++; kind = $$1; sub(/^address_setup_/, "", kind); sub(/_slack_ps$$/, "", kind); \
	    printf "child address %s, %s: %+.1f ps against 833.33 ps, %+.1f ps against 683.33 ps\n", kind, stage, $$2, $$2 - 150 } \
	    END { if (found != 2) { print "child address: " found + 0 " SRAM kinds in the " stage " summary, 2 expected"; exit 1 } }' \
	    $(FINAL_GRADE_ENGINE_DIR)/$$stage/summary.txt || exit 1; \
	done

# pictures of the top: the die as openroad draws it, and where the ECO's cells sit
.PHONY: final-grade-top-images
final-grade-top-images: $(FINAL_GRADE_TOP_DIR)/final/final.def
	@QT_QPA_PLATFORM=offscreen DESIGN=$(TOP) FLOW_SETTINGS=$(FINAL_GRADE_TOP_SETTINGS) BUILD_ROOT=$(abspath $(FINAL_GRADE_DIR)) \
	  BUILD_DIR=$(FINAL_GRADE_TOP_DIR) openroad -exit -no_splash -no_init flow/images_eco.tcl > $(FINAL_GRADE_TOP_DIR)/images.log 2>&1 \
	  || { tail -5 $(FINAL_GRADE_TOP_DIR)/images.log; exit 1; }
	@$(PYTHON_EXE) scripts/eco_picture.py --def $(FINAL_GRADE_TOP_DIR)/final/final.def --cells $(FINAL_GRADE_TOP_DIR)/final/eco_cells.txt \
	  --macro-size 279.45 86.40 --out $(FINAL_GRADE_TOP_DIR)/images/eco_placement.png
