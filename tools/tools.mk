# Commands of the synthesis, layout, simulation and equivalence tools.
# The Makefile names only the variables below.

SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
EQUIV_TOOL := eqcheck
SIM_TOOL := poppy

TOOL_VERSIONS := $(shell $(SYNTH_TOOL) --version 2>/dev/null | head -1; $(LAYOUT_TOOL) --version 2>/dev/null | head -1; $(EQUIV_TOOL) --version 2>/dev/null | head -1)

# synth TOP OUT_DIR SDC MACRO_LIBS FILES
define synth
$(SYNTH_TOOL) tools/synth.tcl $(1) $(2) $(3) $(LAYOUT_THREADS) "$(4)" $(5) > $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; exit 1; }
endef

# layout SCRIPT LOG, with the stage's variables in the environment
define layout
$(LAYOUT_TOOL) -exit -no_splash -no_init -threads $(LAYOUT_THREADS) -log $(2) $(1) > /dev/null 2>&1 || { tail -30 $(2); exit 1; }
endef

# equivalence RTL_FILES NETLIST TOP WORK_DIR REMOVED_PORTS CONSTANTS MACRO_LIBS
define equivalence
tools/equivalence.sh "$(1)" $(2) $(3) $(4) "$(5)" "$(6)" "$(7)"
endef
