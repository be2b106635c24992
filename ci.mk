# continuous integration: the RTL and testbench at both levels of both revisions, the scan-reset
# bench on both revisions' RTL, the engine flow through placement with its stage gates and the
# equivalence proof, the early sign-off of both levels of the base and of the speed grade, and the
# floorplan check of the placed engine

include grade.mk
include final_grade.mk

CI_OUT := build/signoff/ci

.PHONY: ci ci-bench ci-final-bench ci-early ci-grade-early ci-final-grade-early ci-floorplan

ci: ci-bench ci-final-bench bench-scan-reset bench-scan-reset-final ci-flow ci-early ci-grade-early ci-final-grade-early ci-floorplan

ci-bench:
	signoff run signoff/$(TOP).toml --only lock,design,bench,mutants,coverage --out $(CI_OUT)/$(TOP)
	signoff run signoff/$(ENGINE).toml --only lock,design,bench,mutants,coverage --out $(CI_OUT)/$(ENGINE)

# the final revision's sources are the base's with the patches in eco/ applied
ci-final-bench: final-sources
	signoff run signoff/$(TOP)_final.toml --only lock,design,bench,mutants --out $(CI_OUT)/$(TOP)_final
	signoff run signoff/$(ENGINE)_final.toml --only lock,design,bench,mutants --out $(CI_OUT)/$(ENGINE)_final

ci-early: $(ENGINE_DIR)/place/placed.def $(TOP_DIR)/synth/netlist.v
	signoff run signoff/$(ENGINE).toml --early $(ENGINE_DIR)/place/placed.def --out $(CI_OUT)/$(ENGINE)_early
	signoff run signoff/$(TOP).toml --early $(TOP_DIR)/synth/netlist.v --out $(CI_OUT)/$(TOP)_early

# the speed grade runs the base's RTL and testbench, so its levels get the lock, the design check
# and the early sign-off: the grade engine placed, and the grade top synthesized on that engine's views
ci-grade-early: $(GRADE_ENGINE_DIR)/place/placed.def $(GRADE_TOP_DIR)/synth/netlist.v
	signoff run signoff/$(GRADE_ENGINE).toml --only lock,design --out $(CI_OUT)/$(GRADE_ENGINE)
	signoff run signoff/$(GRADE_TOP).toml --only lock,design --out $(CI_OUT)/$(GRADE_TOP)
	signoff run signoff/$(GRADE_ENGINE).toml --early $(GRADE_ENGINE_DIR)/place/placed.def --out $(CI_OUT)/$(GRADE_ENGINE)_early
	signoff run signoff/$(GRADE_TOP).toml --early $(GRADE_TOP_DIR)/synth/netlist.v --out $(CI_OUT)/$(GRADE_TOP)_early

# the final revision at 1.2 GHz runs the final sources and testbench, which ci-final-bench checks,
# so its levels get the lock, the design check and the early sign-off: its engine placed, and its
# top synthesized on the grade engine's views
ci-final-grade-early: $(FINAL_GRADE_ENGINE_DIR)/place/placed.def $(FINAL_GRADE_TOP_DIR)/synth/netlist.v
	signoff run signoff/$(FINAL_GRADE_ENGINE).toml --only lock,design --out $(CI_OUT)/$(FINAL_GRADE_ENGINE)
	signoff run signoff/$(FINAL_GRADE_TOP).toml --only lock,design --out $(CI_OUT)/$(FINAL_GRADE_TOP)
	signoff run signoff/$(FINAL_GRADE_ENGINE).toml --early $(FINAL_GRADE_ENGINE_DIR)/place/placed.def \
	  --out $(CI_OUT)/$(FINAL_GRADE_ENGINE)_early
	signoff run signoff/$(FINAL_GRADE_TOP).toml --early $(FINAL_GRADE_TOP_DIR)/synth/netlist.v \
	  --out $(CI_OUT)/$(FINAL_GRADE_TOP)_early

# utilization is held to its target on the routed engine by make signoff, since the tree and
# repair add cells; here the placed engine is held to the rest of the plan
ci-floorplan: $(ENGINE_DIR)/place/placed.def
	python3 scripts/check_floorplan.py --def $(ENGINE_DIR)/place/placed.def --settings flow/$(ENGINE).tcl \
	  --report $(ENGINE_DIR)/place/report.txt --chains $(ENGINE_DIR)/scan/chains.txt

# every level rebuilt to GDS and signed off, engine first, then the project's own checks
.PHONY: signoff
signoff:
	$(MAKE) --no-print-directory signoff-engine
	$(MAKE) --no-print-directory signoff-top
	$(MAKE) --no-print-directory signoff-engine-final
	$(MAKE) --no-print-directory signoff-top-final
	$(MAKE) --no-print-directory signoff-engine-grade
	$(MAKE) --no-print-directory signoff-top-grade
	$(MAKE) --no-print-directory signoff-engine-final-grade
	$(MAKE) --no-print-directory signoff-top-final-grade
	$(MAKE) --no-print-directory checks
	$(MAKE) --no-print-directory checks-final
	$(MAKE) --no-print-directory checks-grade
	$(MAKE) --no-print-directory checks-final-grade

# the final revision's engine in the base floorplan, to GDS and views, then its whole sign-off
.PHONY: signoff-engine-final
signoff-engine-final:
	$(MAKE) --no-print-directory final-engine-gds final-engine-views LAYOUT_THREADS=8
	signoff run signoff/$(ENGINE)_final.toml -j $(SIGNOFF_JOBS) --out build/signoff/$(ENGINE)_final

# the final revision's top: the base top's routed layout with the ECO, with the final engine's
# views, then its whole sign-off
.PHONY: signoff-top-final
signoff-top-final:
	$(MAKE) --no-print-directory final-top-gds top-views final-top-views LAYOUT_THREADS=8
	signoff run signoff/$(TOP)_final.toml -j $(SIGNOFF_JOBS) --out build/signoff/$(TOP)_final

# hand-off views of each revision from its layouts and whole sign-offs: GDS, netlist, SPEF at each
# corner and an SDC for each mode and corner, at each level, and the engine's abstract and timing views
HANDOFF := build/handoff
HANDOFF_CORNERS := SS TT FF

# handoff_level REVISION LEVEL BUILD SIGNOFF [CONSTRAINTS]: the constraints folder is the level's own
# unless named
define handoff_level
	@mkdir -p $(HANDOFF)/$(1)/$(2)
	@cp $(3)/final/final.gds $(HANDOFF)/$(1)/$(2)/$(2).gds
	@cp $(4)/layout/final.v $(HANDOFF)/$(1)/$(2)/$(2).v
	@for corner in $(HANDOFF_CORNERS); do \
	  lower=$$(echo $$corner | tr A-Z a-z); \
	  cp $(4)/parasitics/$$corner.spef $(HANDOFF)/$(1)/$(2)/$(2)_$$lower.spef || exit 1; \
	  for mode in func shift; do \
	    python3 scripts/handoff_sdc.py --sdc constraints/$(or $(5),$(2))/$$mode.sdc --tsv $(4)/timing/$$mode/$$corner/sta.tsv \
	      --netlist $(4)/layout/final.v --out $(HANDOFF)/$(1)/$(2)/$(2)_$${mode}_$$lower.sdc || exit 1; \
	  done; \
	done
endef

# handoff_views REVISION BUILD [LEVEL]
define handoff_views
	@cp $(2)/views/$(ENGINE).lef $(HANDOFF)/$(1)/$(or $(3),$(ENGINE))/$(ENGINE).lef
	@for corner in ss tt ff; do cp $(2)/views/$(ENGINE)_$$corner.lib $(HANDOFF)/$(1)/$(or $(3),$(ENGINE))/ || exit 1; done
endef

# handoff_top_views REVISION BUILD [LEVEL]: the block's own abstract and timing views, for the chip
define handoff_top_views
	@cp $(2)/views/$(TOP).lef $(HANDOFF)/$(1)/$(or $(3),$(TOP))/$(TOP).lef
	@for corner in ss tt ff; do cp $(2)/views/$(TOP)_$$corner.lib $(HANDOFF)/$(1)/$(or $(3),$(TOP))/ || exit 1; done
endef

.PHONY: handoff
handoff:
	@rm -rf $(HANDOFF)
	$(call handoff_level,base,$(TOP),$(TOP_DIR),build/signoff/$(TOP))
	$(call handoff_level,base,$(ENGINE),$(ENGINE_DIR),build/signoff/$(ENGINE))
	$(call handoff_views,base,$(ENGINE_DIR))
	$(call handoff_top_views,base,$(TOP_DIR))
	$(call handoff_level,final,$(TOP),$(FINAL_TOP_DIR),build/signoff/$(TOP)_final)
	$(call handoff_level,final,$(ENGINE),$(FINAL_ENGINE_DIR),build/signoff/$(ENGINE)_final)
	$(call handoff_views,final,$(FINAL_ENGINE_DIR))
	$(call handoff_top_views,final,$(FINAL_TOP_DIR))
	$(call handoff_level,grade_1200,$(GRADE_TOP),$(GRADE_TOP_DIR),build/signoff/$(GRADE_TOP))
	$(call handoff_level,grade_1200,$(GRADE_ENGINE),$(GRADE_ENGINE_DIR),build/signoff/$(GRADE_ENGINE))
	$(call handoff_views,grade_1200,$(GRADE_ENGINE_DIR),$(GRADE_ENGINE))
	$(call handoff_top_views,grade_1200,$(GRADE_TOP_DIR),$(GRADE_TOP))
	$(call handoff_level,final_1200,$(FINAL_GRADE_TOP),$(FINAL_GRADE_TOP_DIR),build/signoff/$(FINAL_GRADE_TOP),$(GRADE_TOP))
	$(call handoff_level,final_1200,$(FINAL_GRADE_ENGINE),$(FINAL_GRADE_ENGINE_DIR),build/signoff/$(FINAL_GRADE_ENGINE))
	$(call handoff_views,final_1200,$(FINAL_GRADE_ENGINE_DIR),$(FINAL_GRADE_ENGINE))
	$(call handoff_top_views,final_1200,$(FINAL_GRADE_TOP_DIR),$(FINAL_GRADE_TOP))
	@cd $(HANDOFF) && find . -type f | sort | xargs sha256sum > MANIFEST
	@echo "handoff: $$(wc -l < $(HANDOFF)/MANIFEST) files in $(HANDOFF)"
