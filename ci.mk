# continuous integration: the RTL and testbench at both levels of both revisions, the engine flow through
# placement with its stage gates and the equivalence proof, the early sign-off of both
# levels, and the floorplan check of the placed engine

CI_OUT := build/signoff/ci

.PHONY: ci ci-bench ci-final-bench ci-early ci-floorplan

ci: ci-bench ci-final-bench ci-flow ci-early ci-floorplan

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
	$(MAKE) --no-print-directory checks

# the final revision's engine in the base floorplan, to GDS and views, then its whole sign-off
.PHONY: signoff-engine-final
signoff-engine-final:
	$(MAKE) --no-print-directory final-engine-gds final-engine-views LAYOUT_THREADS=8
	signoff run signoff/$(ENGINE)_final.toml -j $(SIGNOFF_JOBS) --out build/signoff/$(ENGINE)_final
