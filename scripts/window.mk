# Testbench of the receive line window: its own top with the locked models,
# built once with the options of bench-extra and run side by side

WINDOW_TOP = kalij_bridge_window_tb
WINDOW_FILES = $(filter-out tb/kalij_bridge_tb.sv,$(BENCH_FILES)) tests/window/kalij_bridge_window_tb.sv
WINDOW_DIR ?= $(BUILD)/bench_window
WINDOW_RUNS ?= island_at_end line_change miss_resume reset_closed switch_back input1_idle
WINDOW_JOBS ?= 6

.PHONY: bench-window bench-window-one-case bench-window-case

bench-window: BENCH_TOP = $(WINDOW_TOP)
bench-window:
	@rm -rf $(WINDOW_DIR) && mkdir -p $(WINDOW_DIR)
	@printf '%s\n' $(addprefix $(BENCH_SOURCES),$(WINDOW_FILES) $(RTL_FILES)) > $(WINDOW_DIR)/sources.f
	@$(BENCH_VERILATE_VERSION) > $(WINDOW_DIR)/build.log 2>&1
	timeout $(BENCH_BUILD_TIMEOUT_S) $(BENCH_VERILATE) $(BENCH_OPTIONS) -j $(WINDOW_JOBS) --Mdir $(WINDOW_DIR)/obj \
		-f $(WINDOW_DIR)/sources.f $(addprefix -v ,$(CELL_MODELS)) >> $(WINDOW_DIR)/build.log 2>&1 \
		|| { tail -20 $(WINDOW_DIR)/build.log; echo "bench-window: FAIL (build, log $(WINDOW_DIR)/build.log)"; exit 1; }
	scripts/bench_runs.sh $(WINDOW_DIR)/obj/V$(WINDOW_TOP) $(WINDOW_DIR) $(WINDOW_JOBS) $(BENCH_RUN_TIMEOUT_S) $(WINDOW_RUNS)

# Cases of the window checks, each a sed script on a copy of one RTL file
# with the run that must fail on it (case:file:run)
WINDOW_CASES = \
	window_open_late:rtl/rx_line_window.sv:island_at_end \
	window_miss_uncounted:rtl/rx_line_window.sv:line_change \
	window_hold_to_line:rtl/rx_line_window.sv:line_change \
	window_miss_keeps_measure:rtl/rx_line_window.sv:line_change \
	window_enable_ignored:rtl/rx_line_window.sv:miss_resume \
	window_reset_keeps_measure:rtl/rx_line_window.sv:reset_closed \
	window_closes_pixel_on:rtl/rx_line_window.sv:switch_back \
	window_skip_count_bit:rtl/rx_line_window.sv:island_at_end \
	window_miss_every_line:rtl/rx_line_window.sv:island_at_end

WINDOW_CASE = tests/cases/window_open_late.sed
WINDOW_CASE_FILE = rtl/rx_line_window.sv
WINDOW_CASE_RUN = island_at_end
WINDOW_CASE_DIR = $(BUILD)/bench_window_case

bench-window-one-case:
	@rm -rf $(WINDOW_CASE_DIR) && mkdir -p $(WINDOW_CASE_DIR)/sources
	@cp --parents $(WINDOW_FILES) $(BENCH_FILES) $(RTL_FILES) $(WINDOW_CASE_DIR)/sources
	sed -i -f $(WINDOW_CASE) $(WINDOW_CASE_DIR)/sources/$(WINDOW_CASE_FILE)
	@! cmp -s $(WINDOW_CASE_FILE) $(WINDOW_CASE_DIR)/sources/$(WINDOW_CASE_FILE) \
		|| { echo "bench-window-case: $(WINDOW_CASE) changed nothing"; exit 1; }
	@if $(MAKE) --no-print-directory bench-window WINDOW_DIR=$(WINDOW_CASE_DIR)/run \
		BENCH_SOURCES=$(WINDOW_CASE_DIR)/sources/ WINDOW_RUNS=$(WINDOW_CASE_RUN); then \
		echo "bench-window-case: $(WINDOW_CASE_RUN) passed with $(WINDOW_CASE)"; exit 1; fi
	@grep -q '^BENCH FAIL $(WINDOW_CASE_RUN): [0-9]* failed checks' $(WINDOW_CASE_DIR)/run/$(WINDOW_CASE_RUN).log \
		|| { echo "bench-window-case: $(WINDOW_CASE_RUN) gave no verdict of failed checks with $(WINDOW_CASE)"; exit 1; }
	@echo "bench-window-case: $(WINDOW_CASE_RUN) failed with $(WINDOW_CASE), as it must"

# Every case is tried before the verdict
bench-window-case:
	@failed=0; for entry in $(WINDOW_CASES); do \
		set -- $$(echo $$entry | tr ':' ' '); \
		$(MAKE) --no-print-directory bench-window-one-case WINDOW_CASE=tests/cases/$$1.sed WINDOW_CASE_FILE=$$2 \
			WINDOW_CASE_RUN=$$3 WINDOW_CASE_DIR=$(BUILD)/bench_window_case_$$1 || failed=$$((failed + 1)); \
	done; \
	echo "bench-window-case: $$failed of $(words $(WINDOW_CASES)) cases not seen to fail"; \
	test $$failed -eq 0
