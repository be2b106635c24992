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
