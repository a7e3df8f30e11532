# Testbench cases and runs

BENCH_DIR := build/bench
BENCH_OBJ := $(BENCH_DIR)/obj
BENCH_LOGS := $(BENCH_DIR)/logs
BENCH_SOURCES := tb/zrop_tb_pkg.sv tb/l2_link_model.sv tb/zrop_tb.sv
BENCH_MODELS := tb/models/fakeram_256x64.v tb/models/fakeram7_64x256.v
BENCH_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_PERIOD := 0.909

.PHONY: cases bench

# Write the inputs and expected results
cases:
	python3 tests/gen_cases.py

# Build the bench on the RTL
$(BENCH_OBJ)/Vzrop_tb: designs/zrop.json $(BENCH_SOURCES) $(BENCH_MODELS) $(call design_files,zrop)
	@mkdir -p $(BENCH_LOGS)
	@echo "bench: building zrop_tb with Verilator"
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
	  --top-module zrop_tb --timescale 1ns/1ps -Mdir $(BENCH_OBJ) \
	  $(BENCH_CELLS) $(BENCH_MODELS) $(call design_files,zrop) $(BENCH_SOURCES) \
	  > $(BENCH_LOGS)/build.log 2>&1 || { tail -30 $(BENCH_LOGS)/build.log; exit 1; }

# Run every plusargs entry of the design file
bench: $(BENCH_OBJ)/Vzrop_tb
	@python3 -c 'import json; print("\n".join(json.load(open("designs/zrop.json"))["bench"]["plusargs"]))' \
	  > $(BENCH_LOGS)/runs.txt
	@failed=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | tr -d '+' | tr ' =' ',_'); \
	  start=$$(date +%s%N); \
	  $(BENCH_OBJ)/Vzrop_tb $$args +period_ns=$(BENCH_PERIOD) > $(BENCH_LOGS)/$$name.log 2>&1 || true; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_LOGS)/$$name.log | tail -1 || true); \
	  figures=$$(grep '^FIGURE' $(BENCH_LOGS)/$$name.log | cut -d' ' -f2- | tr '\n' ' ' || true); \
	  printf 'bench: %-28s %-12s %6d ms %s\n' "$$args" "$${verdict:-BENCH FAIL (no verdict)}" $$milliseconds "$$figures"; \
	  [ "$$verdict" = "BENCH PASS" ] || failed=$$((failed + 1)); \
	done < $(BENCH_LOGS)/runs.txt; \
	echo "bench: $$failed runs failed, logs in $(BENCH_LOGS)"; \
	[ $$failed -eq 0 ]
