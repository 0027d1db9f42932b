# Testbench runs of the clock-gated design that the sign-off list has no
# room for, built once and run side by side

BENCH_TOP = kalij_bridge_tb
BENCH_FILES := $(shell python3 -c 'import json; print(*json.load(open("design.json"))["bench"]["files"])')
BENCH_EXTRA ?= $(BUILD)/bench_extra
BENCH_EXTRA_RUNS ?= gate_writes gate_commit relock link_gate island_gap
BENCH_JOBS ?= 4
BENCH_BUILD_TIMEOUT_S ?= 1800
BENCH_RUN_TIMEOUT_S ?= 300

# Folder that holds a patched copy of the RTL and bench, empty for the checkout
BENCH_SOURCES ?=

# Options of the sign-off's bench build. The bench's delays from variables
# raise warnings in Verilator, which must not stop the build.
BENCH_OPTIONS = --binary --timing --top-module $(BENCH_TOP) --timescale 1ns/1ps \
	-DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique -Wno-fatal

.PHONY: bench-extra

bench-extra:
	@rm -rf $(BENCH_EXTRA) && mkdir -p $(BENCH_EXTRA)
	@printf '%s\n' $(addprefix $(BENCH_SOURCES),$(BENCH_FILES) $(RTL_FILES)) > $(BENCH_EXTRA)/sources.f
	@$(BENCH_VERILATE_VERSION) > $(BENCH_EXTRA)/build.log 2>&1
	timeout $(BENCH_BUILD_TIMEOUT_S) $(BENCH_VERILATE) $(BENCH_OPTIONS) -j $(BENCH_JOBS) --Mdir $(BENCH_EXTRA)/obj \
		-f $(BENCH_EXTRA)/sources.f $(addprefix -v ,$(CELL_MODELS)) >> $(BENCH_EXTRA)/build.log 2>&1 \
		|| { tail -20 $(BENCH_EXTRA)/build.log; echo "bench-extra: FAIL (build, log $(BENCH_EXTRA)/build.log)"; exit 1; }
	scripts/bench_runs.sh $(BENCH_EXTRA)/obj/V$(BENCH_TOP) $(BENCH_EXTRA) $(BENCH_JOBS) $(BENCH_RUN_TIMEOUT_S) $(BENCH_EXTRA_RUNS)
