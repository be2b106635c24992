# the top's own abstract and timing views for chip integration, of each revision: a session for
# each corner, as the engine's, from constraints without the driving cells

.PHONY: top-views final-top-views
top-views: $(TOP_DIR)/views/$(TOP).lef
final-top-views: $(FINAL_TOP_DIR)/views/$(TOP).lef

# top_views BUILD_DIR BUILD_ROOT ENGINE_VIEWS
define top_views
$(1)/views/views.inputs: FORCE | $(1)/final/final.odb
	@mkdir -p $$(@D)
	@$$(STAMP) $$@ $(1)/final/final.odb $(3) flow/views.tcl scripts/abstract_pin_obs.py $$(FLOW_COMMON) views.mk \
	  flow/$$(TOP).tcl constraints/$$(TOP)/func.sdc "tools=$$(TOOL_VERSIONS)"
$(1)/views/$$(TOP).lef: $(1)/views/views.inputs
	@echo "[$$(TOP)] views of $(1)"
	@for corner in SS TT FF; do \
	  export DESIGN=$$(TOP) FLOW_SETTINGS=flow/$$(TOP).tcl SDC=constraints/$$(TOP)/func.sdc BUILD_ROOT=$(2) \
	    IN=$(1)/final/final.odb OUT_DIR=$$(@D) VIEW_CORNER=$$$$corner && \
	  $$(call layout,flow/views.tcl,$$(@D)/views_$$$$corner.log) || exit 1; \
	done
	@python3 scripts/abstract_pin_obs.py $$(@D)/$$(TOP).abstract.lef $$@
endef

$(eval $(call top_views,$(TOP_DIR),$(abspath build),$(ENGINE_DIR)/views/$(ENGINE).lef $(ENGINE_DIR)/views/$(ENGINE)_ss.lib))
$(eval $(call top_views,$(FINAL_TOP_DIR),$(abspath $(FINAL_DIR)),$(FINAL_ENGINE_DIR)/views/$(ENGINE).lef $(FINAL_ENGINE_DIR)/views/$(ENGINE)_ss.lib))

# pictures of the final top: the die as openroad draws it, and where the ECO's cells sit
.PHONY: final-top-images
final-top-images: $(FINAL_TOP_DIR)/final/final.def
	@QT_QPA_PLATFORM=offscreen DESIGN=$(TOP) FLOW_SETTINGS=flow/$(TOP).tcl BUILD_ROOT=$(abspath $(FINAL_DIR)) \
	  BUILD_DIR=$(FINAL_TOP_DIR) openroad -exit -no_splash -no_init flow/images_eco.tcl > $(FINAL_TOP_DIR)/images.log 2>&1 \
	  || { tail -5 $(FINAL_TOP_DIR)/images.log; exit 1; }
	@$(PYTHON_EXE) scripts/eco_picture.py --def $(FINAL_TOP_DIR)/final/final.def --cells $(FINAL_TOP_DIR)/final/eco_cells.txt \
	  --macro-size 279.45 86.40 --out $(FINAL_TOP_DIR)/images/eco_placement.png

# where the reset ECO's cells sit in the base top: its moved synchronizer, chains and gates
.PHONY: top-reset-image
top-reset-image: $(TOP_DIR)/final/final.def
	@mkdir -p $(TOP_DIR)/images
	@$(PYTHON_EXE) scripts/eco_picture.py --def $(TOP_DIR)/final/final.def --cells $(TOP_DIR)/reset/reset_cells.txt \
	  --macro-size 279.45 86.40 --out $(TOP_DIR)/images/reset_placement.png
