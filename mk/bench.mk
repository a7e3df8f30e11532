# Testbench cases and runs

BENCH_DIR := build/bench
BENCH_OBJ := $(BENCH_DIR)/obj
BENCH_LOGS := $(BENCH_DIR)/logs
BENCH_SOURCES := tb/zrop_tb_pkg.sv tb/l2_link_model.sv tb/zrop_tb.sv
BENCH_CHECKS := tb/cache_map_check.sv
BENCH_PLUSARGS :=
BENCH_MODELS := tb/models/fakeram_256x64.v tb/models/fakeram7_64x256.v
BENCH_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_PERIOD := 0.909

.PHONY: cases bench

# Write the inputs and expected results
cases:
	python3 tests/gen_cases.py

# Build the bench on the RTL
# The cache map check reads the macros by hierarchical path, so only this build binds it in, and
# the bench that signoff builds from the design file stays at the ports.
$(BENCH_OBJ)/Vzrop_tb: designs/zrop.json $(BENCH_SOURCES) $(BENCH_CHECKS) $(BENCH_MODELS) $(call design_files,zrop)
	@mkdir -p $(BENCH_LOGS)
	@echo "bench: building zrop_tb with Verilator"
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
	  --top-module zrop_tb --timescale 1ns/1ps -Mdir $(BENCH_OBJ) \
	  $(BENCH_CELLS) $(BENCH_MODELS) $(call design_files,zrop) $(BENCH_SOURCES) $(BENCH_CHECKS) \
	  > $(BENCH_LOGS)/build.log 2>&1 || { tail -30 $(BENCH_LOGS)/build.log; exit 1; }

# Run every plusargs entry of the design file
# A run passes with BENCH PASS and a cache map verdict of PASS or NONE. BENCH_PLUSARGS is added to
# every run (+map_fault=banks, halves or words makes the check's own map wrong).
bench: $(BENCH_OBJ)/Vzrop_tb
	@python3 -c 'import json; print("\n".join(json.load(open("designs/zrop.json"))["bench"]["plusargs"]))' \
	  > $(BENCH_LOGS)/runs.txt
	@failed=0; compared=0; map_failed=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | tr -d '+' | tr ' =' ',_'); \
	  start=$$(date +%s%N); \
	  $(BENCH_OBJ)/Vzrop_tb $$args $(BENCH_PLUSARGS) +period_ns=$(BENCH_PERIOD) > $(BENCH_LOGS)/$$name.log 2>&1 || true; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_LOGS)/$$name.log | tail -1 || true); \
	  map=$$(grep -E '^CACHE MAP (PASS|FAIL|NONE)' $(BENCH_LOGS)/$$name.log | tail -1 | cut -d: -f1 || true); \
	  figures=$$(grep '^FIGURE' $(BENCH_LOGS)/$$name.log | cut -d' ' -f2- | tr '\n' ' ' || true); \
	  printf 'bench: %-28s %-12s %-14s %6d ms %s\n' "$$args" "$${verdict:-BENCH FAIL (no verdict)}" "$${map:-CACHE MAP FAIL}" $$milliseconds "$$figures"; \
	  [ "$$verdict" = "BENCH PASS" ] || failed=$$((failed + 1)); \
	  case "$$map" in "CACHE MAP PASS") compared=$$((compared + 1));; "CACHE MAP NONE") ;; *) map_failed=$$((map_failed + 1));; esac; \
	done < $(BENCH_LOGS)/runs.txt; \
	echo "bench: $$failed runs failed, logs in $(BENCH_LOGS)"; \
	echo "bench: cache map compared in $$compared runs, failed in $$map_failed"; \
	[ $$failed -eq 0 ] && [ $$map_failed -eq 0 ] && [ $$compared -gt 0 ]
