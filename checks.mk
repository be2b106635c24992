# The project's own checks, for what the sign-off does not measure. Each prints one PASS or FAIL
# line and fails when it cannot run. Each check-NAME-negative runs it on a bad input and passes
# only if the check fails for the expected reason.

include tools/checks_tools.mk

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
CHECK_ROOT := build/checks
CHECK_CASES := tests/cases/checks
CHECK_ENGINE := build/pcl_engine
CHECK_TOP := build/citrine_pcl
CHECK_SRAM_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
CHECK_SRAM_MODELS := sim/fakeram_256x64.sv sim/fakeram_256x128.sv
CHECK_NEGATIVE := python3 scripts/check_negative.py

# latest netlists with stitched chains
CHECK_ENGINE_SCAN_NETLIST ?= $(firstword $(wildcard $(CHECK_ENGINE)/final/final.v) $(CHECK_ENGINE)/scan/stitched.v)
CHECK_TOP_SCAN_NETLIST ?= $(firstword $(wildcard $(CHECK_TOP)/final/final.v) $(CHECK_TOP)/scan/stitched.v)

# routed levels as their sign-off runs exported them, so that each netlist matches its parasitics
CHECK_ENGINE_SIGNOFF ?= build/signoff/pcl_engine
CHECK_TOP_SIGNOFF ?= build/signoff/citrine_pcl

# the levels whose constraints the checks read: a speed grade's levels have their own
CHECK_ENGINE_LEVEL ?= pcl_engine
CHECK_TOP_LEVEL ?= citrine_pcl

# stages of a level, latest first
CHECK_BUILD ?= build
check_stages = $(addprefix $(CHECK_BUILD)/$(1)/,final/final.def route/routed.def cts/cts.def place/placed.def)
CHECK_ENGINE_STAGES ?= $(call check_stages,pcl_engine)
CHECK_TOP_STAGES ?= $(call check_stages,citrine_pcl)
CHECK_TOP_CHAINS ?= $(CHECK_TOP)/scan/chains.txt

.PHONY: checks checks-final checks-grade checks-negative \
        check-scan check-scan-engine check-scan-top check-xprop check-xprop-engine check-xprop-top \
        check-slvt check-slvt-engine check-slvt-top check-utilization check-clocks check-clocks-engine \
        check-clocks-top check-channels check-engine-gds check-flat-timing \
        check-scan-negative check-xprop-negative check-slvt-negative check-utilization-negative \
        check-clocks-negative check-channels-negative check-engine-gds-negative check-flat-timing-negative \
        compare-engines compare-engines-negative check-handoff-sdc-negative check-eco-proof check-eco-proof-negative \
        check-clocks-spare-negative compare-engines-grade compare-engines-grade-negative \
        checks-final-grade compare-engines-final-grade compare-engines-final-grade-negative check-clock-targets-negative \
        check-engine-insertion check-engine-insertion-negative \
        flat-report flat-report-grade flat-report-final-grade flat-report-final-engine-grade-top

# the checks of each level, then those of the project as a whole
CHECKS_LEVELS := check-scan check-xprop check-slvt check-utilization check-clocks check-channels check-engine-gds \
  check-flat-timing check-reset-entry

# the level checks on the final revision: its engine from build/final, its top the base top's
# layout with the ECO (so the top's scan chains are the base top's), and their sign-off runs
checks-final:
	@$(MAKE) --no-print-directory $(CHECKS_LEVELS) CHECK_ROOT=build/checks/final CHECK_BUILD=build/final \
	  CHECK_ENGINE=build/final/pcl_engine CHECK_TOP=build/final/citrine_pcl \
	  CHECK_ENGINE_SIGNOFF=build/signoff/pcl_engine_final CHECK_TOP_SIGNOFF=build/signoff/citrine_pcl_final \
	  CHECK_TOP_CHAINS=build/citrine_pcl/scan/chains.txt CHECK_TOP_STAGES=build/final/citrine_pcl/final/final.def

# the level checks on the 1.2 GHz speed grade: its levels from build/grade with their own constraints
# and sign-off runs, the top's port registers held a spare inside the limit; then its engine's pins
# against the base engine's
checks-grade: compare-engines-grade
	@$(MAKE) --no-print-directory $(CHECKS_LEVELS) CHECK_ROOT=build/checks/grade CHECK_BUILD=build/grade \
	  CHECK_ENGINE=build/grade/pcl_engine CHECK_TOP=build/grade/citrine_pcl \
	  CHECK_ENGINE_SIGNOFF=build/signoff/pcl_engine_1200 CHECK_TOP_SIGNOFF=build/signoff/citrine_pcl_1200 \
	  CHECK_ENGINE_LEVEL=pcl_engine_1200 CHECK_TOP_LEVEL=citrine_pcl_1200 CHECK_PORT_SPARE=5

# the level checks on the final revision at 1.2 GHz: its engine from build/final_1200 with its own
# constraints, its top the grade top's layout with the ECO (so the top's scan chains are the grade
# top's) under the grade top's constraints, the port registers held a spare inside the limit; then its
# engine's pins against the base engine's
checks-final-grade: compare-engines-final-grade check-engine-insertion
	@$(MAKE) --no-print-directory $(CHECKS_LEVELS) CHECK_ROOT=build/checks/final_1200 CHECK_BUILD=build/final_1200 \
	  CHECK_ENGINE=build/final_1200/pcl_engine CHECK_TOP=build/final_1200/citrine_pcl \
	  CHECK_ENGINE_SIGNOFF=build/signoff/pcl_engine_final_1200 CHECK_TOP_SIGNOFF=build/signoff/citrine_pcl_final_1200 \
	  CHECK_ENGINE_LEVEL=pcl_engine_final_1200 CHECK_TOP_LEVEL=citrine_pcl_1200 CHECK_PORT_SPARE=5 \
	  CHECK_TOP_CHAINS=build/grade/citrine_pcl/scan/chains.txt CHECK_TOP_STAGES=build/final_1200/citrine_pcl/final/final.def

checks: $(CHECKS_LEVELS) compare-engines check-eco-proof
checks-negative: check-scan-negative check-xprop-negative check-slvt-negative check-utilization-negative \
                 check-clocks-negative check-channels-negative check-engine-gds-negative check-flat-timing-negative \
                 compare-engines-negative check-handoff-sdc-negative check-eco-proof-negative \
                 check-clocks-spare-negative compare-engines-grade-negative compare-engines-final-grade-negative \
                 check-clock-targets-negative check-reset-entry-negative \
                 check-engine-insertion-negative

# the reset's entry: the fall of rst_n, from both ends of its window, to the result valid, every result
# register, their gate's enable, the ingress valid and the top reset register, against edge A at SS and
# edge A - 1 at FF, on the top's routed layout as its sign-off exported it
CHECK_RESET_ENTRY = python3 scripts/check_reset_entry.py --top citrine_pcl --netlist $(CHECK_TOP_SIGNOFF)/layout/final.v \
  --spef-dir $(CHECK_TOP_SIGNOFF)/parasitics --block-views $(CHECK_ENGINE)/views --layout $(CHECK_TIMER)

check-reset-entry:
	@$(CHECK_RESET_ENTRY) --sdc constraints/$(CHECK_TOP_LEVEL)/func.sdc --work $(CHECK_ROOT)/reset_entry

# the constraints of the layout stages before the reset ECO, which bound the fall only to the
# synchronizers' clear pins
check-reset-entry-negative:
	@$(CHECK_NEGATIVE) --expect "bounded by a path delay, not by the clock edge" -- $(CHECK_RESET_ENTRY) \
	  --sdc constraints/$(CHECK_TOP_LEVEL)/layout.sdc --work $(CHECK_ROOT)/negative/reset_entry

# scan shift through every chain
check-scan: check-scan-engine check-scan-top

check-scan-engine:
	@python3 scripts/check_scan.py --level engine --engine-netlist $(CHECK_ENGINE_SCAN_NETLIST) \
	  --engine-chains $(CHECK_ENGINE)/scan/chains.txt --sram-models $(CHECK_SRAM_MODELS) \
	  --simulator $(CHECK_SIMULATOR) --work $(CHECK_ROOT)/scan_engine

check-scan-top:
	@python3 scripts/check_scan.py --level top --netlist $(CHECK_TOP_SCAN_NETLIST) \
	  --chains $(CHECK_TOP_CHAINS) --engine-netlist $(CHECK_ENGINE_SCAN_NETLIST) \
	  --engine-chains $(CHECK_ENGINE)/scan/chains.txt \
	  --sram-models $(CHECK_SRAM_MODELS) --simulator $(CHECK_SIMULATOR) --work $(CHECK_ROOT)/scan_top

check-scan-negative:
	@mkdir -p $(CHECK_ROOT)/negative
	@python3 scripts/check_bad_copy.py cut-scan-enable $(CHECK_ENGINE_SCAN_NETLIST) \
	  $(CHECK_ROOT)/negative/scan_enable_cut.v
	@$(CHECK_NEGATIVE) --expect "bits wrong at scan_out" -- python3 scripts/check_scan.py --level engine \
	  --engine-netlist $(CHECK_ROOT)/negative/scan_enable_cut.v --engine-chains $(CHECK_ENGINE)/scan/chains.txt \
	  --sram-models $(CHECK_SRAM_MODELS) --simulator $(CHECK_SIMULATOR) --work $(CHECK_ROOT)/negative/scan

# unknown control outputs after reset, on the synthesized netlists
CHECK_ENGINE_XPROP_NETLIST ?= $(CHECK_ENGINE)/synth/netlist.v
CHECK_TOP_XPROP_NETLIST ?= $(CHECK_TOP)/synth/netlist.v

check-xprop: check-xprop-engine check-xprop-top

check-xprop-engine:
	@python3 scripts/check_xprop.py --level engine --netlists $(CHECK_ENGINE_XPROP_NETLIST) \
	  --sram-models $(CHECK_SRAM_MODELS) --simulator $(CHECK_SIMULATOR) --work $(CHECK_ROOT)/xprop_engine

check-xprop-top:
	@python3 scripts/check_xprop.py --level top --netlists $(CHECK_TOP_XPROP_NETLIST) $(CHECK_ENGINE_XPROP_NETLIST) \
	  --sram-models $(CHECK_SRAM_MODELS) --simulator $(CHECK_SIMULATOR) --work $(CHECK_ROOT)/xprop_top

check-xprop-negative:
	@$(CHECK_NEGATIVE) --expect "unknown at [0-9]+ edges" -- python3 scripts/check_xprop.py --level engine \
	  --netlists $(CHECK_CASES)/xprop_unreset_engine.v --sram-models $(CHECK_SRAM_MODELS) \
	  --simulator $(CHECK_SIMULATOR) --work $(CHECK_ROOT)/negative/xprop

# SLVT share of each level
check-slvt: check-slvt-engine check-slvt-top

check-slvt-engine:
	@python3 scripts/check_slvt.py --top pcl_engine $(CHECK_ENGINE_STAGES) $(CHECK_ENGINE)/synth/netlist.v

check-slvt-top:
	@python3 scripts/check_slvt.py --top citrine_pcl $(CHECK_TOP_STAGES) $(CHECK_TOP)/synth/netlist.v

check-slvt-negative:
	@$(CHECK_NEGATIVE) --expect "SLVT 40.0%" -- python3 scripts/check_slvt.py --top citrine_pcl \
	  $(CHECK_CASES)/slvt_heavy.def

# engine utilization at each stage
check-utilization:
	@python3 scripts/check_utilization.py --top pcl_engine $(addprefix --macro-lef ,$(CHECK_SRAM_LEFS)) \
	  $(CHECK_ENGINE_STAGES)

check-utilization-negative:
	@$(CHECK_NEGATIVE) --expect "60.0% \(limit 56%\)" -- python3 scripts/check_utilization.py --top pcl_engine \
	  $(addprefix --macro-lef ,$(CHECK_SRAM_LEFS)) $(CHECK_CASES)/utilization_full.def

# clock insertion and skew per corner: the engine's figures, and the top timed flat
CHECK_ENGINE_SDCS := constraints/$(CHECK_ENGINE_LEVEL)/func.sdc constraints/$(CHECK_ENGINE_LEVEL)/shift.sdc
CHECK_TOP_SDCS := constraints/$(CHECK_TOP_LEVEL)/func.sdc constraints/$(CHECK_TOP_LEVEL)/shift.sdc
# ps that the top's port registers keep inside their limit
CHECK_PORT_SPARE ?= 0

check-clocks: check-clocks-engine check-clocks-top

check-clocks-engine:
	@python3 scripts/check_clocks.py --top pcl_engine --netlist $(CHECK_ENGINE_SIGNOFF)/layout/final.v \
	  --spef-dir $(CHECK_ENGINE_SIGNOFF)/parasitics --sdc constraints/$(CHECK_ENGINE_LEVEL)/func.sdc \
	  $(addprefix --mode-sdc ,$(CHECK_ENGINE_SDCS)) --layout $(CHECK_TIMER) --work $(CHECK_ROOT)/clocks

check-clocks-top:
	@python3 scripts/check_clocks.py --top citrine_pcl --netlist $(CHECK_TOP_SIGNOFF)/layout/final.v \
	  --spef-dir $(CHECK_TOP_SIGNOFF)/parasitics --block pcl_engine \
	  --block-netlist $(CHECK_ENGINE_SIGNOFF)/layout/final.v --block-spef-dir $(CHECK_ENGINE_SIGNOFF)/parasitics \
	  --sdc constraints/$(CHECK_TOP_LEVEL)/func.sdc \
	  $(addprefix --mode-sdc ,$(CHECK_TOP_SDCS) $(CHECK_ENGINE_SDCS)) --judge-ports --spare $(CHECK_PORT_SPARE) \
	  --layout $(CHECK_TIMER) --work $(CHECK_ROOT)/clocks

check-clocks-negative:
	@$(CHECK_NEGATIVE) --expect "limits clock-path slew" -- python3 scripts/check_clocks.py --top pcl_engine \
	  --netlist $(CHECK_ENGINE_SIGNOFF)/layout/final.v --spef-dir $(CHECK_ENGINE_SIGNOFF)/parasitics \
	  --sdc constraints/pcl_engine/func.sdc --mode-sdc $(CHECK_CASES)/clock_slew_limit.sdc --layout $(CHECK_TIMER) \
	  --work $(CHECK_ROOT)/negative/clocks

# the released top, whose worst port register lies about 41 ps from the mean, against the speed
# grade's period (limit 41.7 ps) and a spare of 5 ps
CHECK_SPARE_SIGNOFF := build/signoff/citrine_pcl
CHECK_SPARE_ENGINE_SIGNOFF := build/signoff/pcl_engine
CHECK_SPARE_SDCS := $(foreach level,citrine_pcl_1200 pcl_engine_1200,constraints/$(level)/func.sdc constraints/$(level)/shift.sdc)

check-clocks-spare-negative:
	@$(CHECK_NEGATIVE) --expect "over 36.7 ps \(limit 41.7 ps, 5% of the period, less 5.0 ps spare\)" -- \
	  python3 scripts/check_clocks.py --top citrine_pcl --netlist $(CHECK_SPARE_SIGNOFF)/layout/final.v \
	  --spef-dir $(CHECK_SPARE_SIGNOFF)/parasitics --block pcl_engine \
	  --block-netlist $(CHECK_SPARE_ENGINE_SIGNOFF)/layout/final.v \
	  --block-spef-dir $(CHECK_SPARE_ENGINE_SIGNOFF)/parasitics --sdc constraints/citrine_pcl_1200/func.sdc \
	  $(addprefix --mode-sdc ,$(CHECK_SPARE_SDCS)) --judge-ports --spare 5 --layout $(CHECK_TIMER) \
	  --work $(CHECK_ROOT)/negative/clocks_spare

# channels between neighbouring engines
check-channels:
	@python3 scripts/check_channels.py --macro-lef $(CHECK_ENGINE)/views/pcl_engine.lef \
	  --def $(firstword $(wildcard $(CHECK_TOP_STAGES)) $(CHECK_TOP)/final/final.def)

check-channels-negative:
	@$(CHECK_NEGATIVE) --expect "is 12.420 um" -- python3 scripts/check_channels.py \
	  --def $(CHECK_CASES)/channels_wide.def --macro-lef $(CHECK_CASES)/channels_engine.lef

# the engines in the top's GDS, where the sign-off's drc does not draw the SRAM pins
check-engine-gds:
	@python3 scripts/check_engine_gds.py --top-gds $(CHECK_TOP)/final/final.gds --engine-gds $(CHECK_ENGINE)/final/final.gds

check-engine-gds-negative:
	@mkdir -p $(CHECK_ROOT)/negative
	@python3 scripts/check_bad_copy.py shape-in-engine $(CHECK_TOP)/final/final.gds $(CHECK_ROOT)/negative/shape_in_engine.gds
	@$(CHECK_NEGATIVE) --expect "top shapes inside the engines: 1 on M4" -- python3 scripts/check_engine_gds.py \
	  --top-gds $(CHECK_ROOT)/negative/shape_in_engine.gds --engine-gds $(CHECK_ENGINE)/final/final.gds

# setup and hold with the engines flat in the top
CHECK_FLAT_MODES = $(foreach mode,func shift,--mode $(mode)=constraints/$(1)/$(mode).sdc)

check-flat-timing:
	@python3 scripts/check_flat_timing.py --top citrine_pcl --netlist $(CHECK_TOP_SIGNOFF)/layout/final.v \
	  --spef-dir $(CHECK_TOP_SIGNOFF)/parasitics --block pcl_engine \
	  --block-netlist $(CHECK_ENGINE_SIGNOFF)/layout/final.v --block-spef-dir $(CHECK_ENGINE_SIGNOFF)/parasitics \
	  $(call CHECK_FLAT_MODES,$(CHECK_TOP_LEVEL)) --layout $(CHECK_TIMER) --work $(CHECK_ROOT)/flat_timing

# a report, not a check: the top timed flat with its engines, by path class and by each unit's clock arrival
flat-report:
	@python3 scripts/flat_report.py --top citrine_pcl --netlist $(CHECK_TOP_SIGNOFF)/layout/final.v \
	  --spef-dir $(CHECK_TOP_SIGNOFF)/parasitics --block pcl_engine \
	  --block-netlist $(CHECK_ENGINE_SIGNOFF)/layout/final.v --block-spef-dir $(CHECK_ENGINE_SIGNOFF)/parasitics \
	  --sdc constraints/$(CHECK_TOP_LEVEL)/func.sdc --layout $(CHECK_TIMER) --work $(CHECK_ROOT)/flat_report

flat-report-grade:
	@$(MAKE) --no-print-directory flat-report CHECK_ROOT=build/checks/grade \
	  CHECK_ENGINE_SIGNOFF=build/signoff/pcl_engine_1200 CHECK_TOP_SIGNOFF=build/signoff/citrine_pcl_1200 \
	  CHECK_TOP_LEVEL=citrine_pcl_1200

flat-report-final-grade:
	@$(MAKE) --no-print-directory flat-report CHECK_ROOT=build/checks/final_1200 \
	  CHECK_ENGINE_SIGNOFF=build/signoff/pcl_engine_final_1200 CHECK_TOP_SIGNOFF=build/signoff/citrine_pcl_final_1200 \
	  CHECK_TOP_LEVEL=citrine_pcl_1200

# the final engine at 1.2 GHz timed flat in the grade top as it stands, before the decoder's ECO
flat-report-final-engine-grade-top:
	@$(MAKE) --no-print-directory flat-report CHECK_ROOT=build/checks/final_1200/before_eco \
	  CHECK_ENGINE_SIGNOFF=build/signoff/pcl_engine_final_1200 CHECK_TOP_SIGNOFF=build/signoff/citrine_pcl_1200 \
	  CHECK_TOP_LEVEL=citrine_pcl_1200

# a level without parasitics, and the engine at a period it cannot meet
check-flat-timing-negative:
	@mkdir -p $(CHECK_ROOT)/negative
	@$(CHECK_NEGATIVE) --expect "no pcl_engine SPEF" -- python3 scripts/check_flat_timing.py --top pcl_engine \
	  --netlist $(CHECK_CASES)/xprop_unreset_engine.v --spef-dir $(CHECK_CASES)/no_parasitics \
	  --mode func=constraints/pcl_engine/func.sdc --layout $(CHECK_TIMER) --work $(CHECK_ROOT)/negative/flat_timing
	@python3 scripts/check_bad_copy.py shorten-period constraints/pcl_engine/func.sdc \
	  $(CHECK_ROOT)/negative/func_300ps.sdc --period 300
	@$(CHECK_NEGATIVE) --expect "setup -[0-9]" -- python3 scripts/check_flat_timing.py --top pcl_engine \
	  --netlist $(CHECK_ENGINE_SIGNOFF)/layout/final.v --spef-dir $(CHECK_ENGINE_SIGNOFF)/parasitics \
	  --mode func=$(CHECK_ROOT)/negative/func_300ps.sdc --layout $(CHECK_TIMER) --work $(CHECK_ROOT)/negative/flat_timing

# engine pins and utilization of both revisions; the table in doc/ is this check's output
CHECK_FINAL_ENGINE := build/final/pcl_engine
COMPARE_ENGINES = python3 scripts/compare_engines.py --base-lef $(CHECK_ENGINE)/views/pcl_engine.lef \
  --base-def $(CHECK_ENGINE)/final/final.def --final-def $(CHECK_FINAL_ENGINE)/final/final.def \
  $(addprefix --macro-lef ,$(CHECK_SRAM_LEFS))

compare-engines: $(CHECK_FINAL_ENGINE)/views/pcl_engine.lef $(CHECK_FINAL_ENGINE)/final/final.def
	@$(COMPARE_ENGINES) --final-lef $(CHECK_FINAL_ENGINE)/views/pcl_engine.lef --table doc/engine_revisions.rst

compare-engines-negative: $(CHECK_FINAL_ENGINE)/views/pcl_engine.lef $(CHECK_FINAL_ENGINE)/final/final.def
	@mkdir -p $(CHECK_ROOT)/negative
	@python3 scripts/check_bad_copy.py move-pin $(CHECK_FINAL_ENGINE)/views/pcl_engine.lef $(CHECK_ROOT)/negative/moved_pin.lef
	@$(CHECK_NEGATIVE) --expect "1 moved, added or removed" -- $(COMPARE_ENGINES) --final-lef $(CHECK_ROOT)/negative/moved_pin.lef

# the base engine against the 1.2 GHz speed grade's, which keeps every pin where the base engine
# has it; the table in doc/ is this check's output. The grade's views are read as they are, not
# remade, as grade.mk builds them while the grade's sign-off may be reading them.
CHECK_GRADE_ENGINE := build/grade/pcl_engine
COMPARE_GRADE = python3 scripts/compare_engines.py --base-lef $(CHECK_ENGINE)/views/pcl_engine.lef \
  --base-def $(CHECK_ENGINE)/final/final.def --final-def $(CHECK_GRADE_ENGINE)/final/final.def \
  $(addprefix --macro-lef ,$(CHECK_SRAM_LEFS)) --limit 52.9 --label "1.2 GHz" --kind "speed grade"

compare-engines-grade:
	@$(COMPARE_GRADE) --final-lef $(CHECK_GRADE_ENGINE)/views/pcl_engine.lef --table doc/engine_grade.rst \
	  --target compare-engines-grade

compare-engines-grade-negative:
	@mkdir -p $(CHECK_ROOT)/negative
	@python3 scripts/check_bad_copy.py move-pin $(CHECK_GRADE_ENGINE)/views/pcl_engine.lef \
	  $(CHECK_ROOT)/negative/moved_pin_grade.lef
	@$(CHECK_NEGATIVE) --expect "1 moved, added or removed" -- $(COMPARE_GRADE) \
	  --final-lef $(CHECK_ROOT)/negative/moved_pin_grade.lef

# the base engine against the final revision's at 1.2 GHz, which keeps every pin where the base engine
# has it and routes within 56%; the table in doc/ is this check's output. The base engine's views are
# made first, for a checkout that builds only this level.
CHECK_FINAL_GRADE_ENGINE := build/final_1200/pcl_engine
COMPARE_FINAL_GRADE = python3 scripts/compare_engines.py --base-lef $(CHECK_ENGINE)/views/pcl_engine.lef \
  --base-def $(CHECK_ENGINE)/final/final.def --final-def $(CHECK_FINAL_GRADE_ENGINE)/final/final.def \
  $(addprefix --macro-lef ,$(CHECK_SRAM_LEFS)) --limit 56 --label "1.2 GHz" --kind "final revision"

compare-engines-final-grade: $(CHECK_ENGINE)/views/pcl_engine.lef $(CHECK_ENGINE)/final/final.def
	@$(COMPARE_FINAL_GRADE) --final-lef $(CHECK_FINAL_GRADE_ENGINE)/views/pcl_engine.lef \
	  --table doc/engine_final_grade.rst --target compare-engines-final-grade

compare-engines-final-grade-negative:
	@mkdir -p $(CHECK_ROOT)/negative
	@python3 scripts/check_bad_copy.py move-pin $(CHECK_FINAL_GRADE_ENGINE)/views/pcl_engine.lef \
	  $(CHECK_ROOT)/negative/moved_pin_final_grade.lef
	@$(CHECK_NEGATIVE) --expect "1 moved, added or removed" -- $(COMPARE_FINAL_GRADE) \
	  --final-lef $(CHECK_ROOT)/negative/moved_pin_final_grade.lef

# The grade engine is held to release 1.4's clock insertion in its clock-tree step. Built with the
# base engine's skew bound, its tree is 37 ps early, and the step must stop.
CLOCK_TARGETS_NEGATIVE := $(CHECK_ROOT)/negative/clock_targets
check-clock-targets-negative: $(GRADE_ENGINE_DIR)/place/placed.odb
	@mkdir -p $(CLOCK_TARGETS_NEGATIVE)
	@printf 'source $(GRADE_ENGINE_SETTINGS)\nset clock_max_skew 25\n' > $(CLOCK_TARGETS_NEGATIVE)/settings.tcl
	@$(CHECK_NEGATIVE) --expect "registers at 250.7 ps on average and [0-9.]+ ps latest, over 5.0 ps from the targets" -- \
	  sh -c 'export DESIGN=$(ENGINE) FLOW_SETTINGS=$(CLOCK_TARGETS_NEGATIVE)/settings.tcl SDC=$(GRADE_ENGINE_SDC) \
	    IN=$(GRADE_ENGINE_DIR)/place/placed.odb OUT_DB=$(CLOCK_TARGETS_NEGATIVE)/cts.odb OUT_DIR=$(CLOCK_TARGETS_NEGATIVE) \
	    NETLIST=$(GRADE_ENGINE_DIR)/place/placed.odb BUILD_DIR=$(GRADE_ENGINE_DIR) \
	    BUILD_ROOT=$(abspath $(GRADE_DIR)) BASE_FLOORPLAN=$(GRADE_BASE_FLOORPLAN) \
	    && ($(call layout,flow/clock_tree.tcl,$(CLOCK_TARGETS_NEGATIVE)/cts.log)) \
	    > /dev/null && echo "check-clock-targets: PASS" \
	    || { sed -n "s/^Error: .*clock tree: /check-clock-targets: FAIL /p" $(CLOCK_TARGETS_NEGATIVE)/cts.log; exit 1; }'

# The final engine at 1.2 GHz takes the grade engine's place on the grade top's tree: its registers'
# mean and latest clock arrival at SS, on both engines' layouts as their sign-off runs exported them,
# each within 5 ps of the grade engine's. The negative copy gives its clock root's delay cell the
# slowest flavour, which clocks the whole engine about 14 ps later.
CHECK_ENGINE_INSERTION = python3 scripts/check_engine_insertion.py \
  --spef-dir build/signoff/pcl_engine_final_1200/parasitics --sdc $(FINAL_GRADE_ENGINE_SDC) \
  --reference-netlist build/signoff/pcl_engine_1200/layout/final.v \
  --reference-spef-dir build/signoff/pcl_engine_1200/parasitics --reference-sdc $(GRADE_ENGINE_SDC) \
  --label "pcl_engine_final_1200 against pcl_engine_1200" --layout $(CHECK_TIMER)

check-engine-insertion:
	@$(CHECK_ENGINE_INSERTION) --netlist build/signoff/pcl_engine_final_1200/layout/final.v \
	  --work $(CHECK_ROOT)/engine_insertion

check-engine-insertion-negative:
	@mkdir -p $(CHECK_ROOT)/negative
	@python3 scripts/check_bad_copy.py slow-clock-root build/signoff/pcl_engine_final_1200/layout/final.v \
	  $(CHECK_ROOT)/negative/slow_clock_root.v
	@$(CHECK_NEGATIVE) --expect "over it: mean, latest register" -- $(CHECK_ENGINE_INSERTION) \
	  --netlist $(CHECK_ROOT)/negative/slow_clock_root.v --work $(CHECK_ROOT)/negative/engine_insertion

# the final top's patched netlist is proved equal to the final RTL, and a patch with one changed
# endpoint left out is not
ECO_DIR := build/final/citrine_pcl/eco
ECO_NEGATIVE := $(CHECK_ROOT)/negative/eco
CHECK_SRAM_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
ECO_MACRO_LIBS_CHECK := $(CHECK_SRAM_LIBS) build/pcl_engine/views/pcl_engine_ss.lib
ECO_LIBS := $(foreach vt,L R SL,--lib '$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)VT_SS_nldm_2*.lib*') \
  $(addprefix --lib ,$(ECO_MACRO_LIBS_CHECK))
CHECK_ECO_PROOF = python3 scripts/check_eco_proof.py --rtl designs/citrine_pcl_final.json --top citrine_pcl \
  --stages build/citrine_pcl/synth/stages $(addprefix --macro-lib ,$(ECO_MACRO_LIBS_CHECK))

check-eco-proof: $(ECO_DIR)/patch.tcl
	@$(CHECK_ECO_PROOF) --netlist $(ECO_DIR)/patched.v --work $(CHECK_ROOT)/eco_proof

check-eco-proof-negative: $(ECO_DIR)/patch.tcl
	@mkdir -p $(ECO_NEGATIVE)
	@sed 1d $(ECO_DIR)/points.txt > $(ECO_NEGATIVE)/points.txt
	@python3 scripts/eco_cones.py --base build/citrine_pcl/synth/netlist.v --new build/final/citrine_pcl/synth/netlist.v \
	  $(ECO_LIBS) --macro pcl_engine --macro fakeram_256x64 --macro fakeram_256x128 --points $(ECO_NEGATIVE)/points.txt \
	  --out $(ECO_NEGATIVE)/patch.json --tcl $(ECO_NEGATIVE)/patch.tcl --netlist $(ECO_NEGATIVE)/patched.v \
	  --report $(ECO_NEGATIVE)/cones.txt > /dev/null
	@$(CHECK_NEGATIVE) --expect "not proved equal" -- $(CHECK_ECO_PROOF) --netlist $(ECO_NEGATIVE)/patched.v \
	  --work $(ECO_NEGATIVE)/proof

# the hand-off constraints refuse a mode and corner whose budgets count from two registers
check-handoff-sdc-negative:
	@mkdir -p $(CHECK_ROOT)/negative
	@python3 scripts/check_bad_copy.py two-references $(CHECK_TOP_SIGNOFF)/timing/func/SS/sta.tsv $(CHECK_ROOT)/negative/sta.tsv
	@$(CHECK_NEGATIVE) --expect "2 reference pins" -- python3 scripts/handoff_sdc.py --sdc constraints/citrine_pcl/func.sdc \
	  --tsv $(CHECK_ROOT)/negative/sta.tsv --netlist $(CHECK_TOP_SIGNOFF)/layout/final.v --out $(CHECK_ROOT)/negative/func.sdc
