# Scan session over a reset with a rule write in flight, on the RTL of both revisions.
# SCAN_RESET_RTL and SCAN_RESET_FINAL_RTL name other copies of the RTL to run it on.

SCAN_RESET_TOP := citrine_pcl_scan_reset_tb
SCAN_RESET_OUT ?= build/bench/scan_reset
SCAN_RESET_RTL ?= rtl
SCAN_RESET_FINAL_DIR ?= build/final
SCAN_RESET_FINAL_RTL ?= $(SCAN_RESET_FINAL_DIR)/rtl

# pcl_clock_gate places the kit's clock gate cell, which this file of the kit models
SCAN_RESET_CELLS ?= $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: bench-scan-reset bench-scan-reset-final

# scan_reset_bench OUT_DIR RTL_DIR DESIGN_JSON SIM_DIR TB_DIR
define scan_reset_bench
	@mkdir -p $(1)
	@printf '%s\n' $(SCAN_RESET_CELLS) \
	  $(addprefix $(2)/,$(notdir $(shell python3 scripts/design_files.py $(3)))) \
	  $(4)/fakeram_256x64.sv $(4)/fakeram_256x128.sv $(5)/pcl_bench_pkg.sv $(5)/$(SCAN_RESET_TOP).sv > $(1)/files.f
	@echo "[bench] scan reset on $(2)"
	@$(CHECK_SIMULATOR) $(1)/files.f $(SCAN_RESET_TOP) $(1)/sim.log; status=$$?; \
	  grep -E '^case .*FAIL' $(1)/sim.log | head -20; \
	  grep -E '^(PASS|FAIL) ' $(1)/sim.log | tail -n 1 | grep . || tail -n 20 $(1)/sim.log; \
	  test $$status -eq 0 && tail -n 1 $(1)/sim.log | grep -qE '^PASS [0-9]+ cases$$'
endef

bench-scan-reset:
	$(call scan_reset_bench,$(SCAN_RESET_OUT)/base,$(SCAN_RESET_RTL),designs/citrine_pcl.json,sim,tb)

bench-scan-reset-final: $(SCAN_RESET_FINAL_DIR)/sources.done
	$(call scan_reset_bench,$(SCAN_RESET_OUT)/final,$(SCAN_RESET_FINAL_RTL),designs/citrine_pcl_final.json,$(SCAN_RESET_FINAL_DIR)/sim,$(SCAN_RESET_FINAL_DIR)/tb)
