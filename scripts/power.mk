# Idle power on the final netlist with its slow-corner parasitics, from the
# switching activity of the testbench's workload run

POWER = $(RESULTS)/power
POWER_DB ?= $(FINAL_DEF)
POWER_NETLIST ?= $(FINAL)/$(DESIGN).v
POWER_SPEF ?= $(FINAL)/$(DESIGN)_slow.spef
POWER_THREADS ?= 2
POWER_TIMEOUT_S ?= 3600
# The target of release 1.3, two points under the specification's 15%
IDLE_LIMIT_PCT = 13

POWER_BENCH = tests/power/kalij_bridge_power_tb.sv
WORKLOAD = +test=workload +period_ns=10.0

# Testbench that runs the workload for the windows, and the wrapper that
# dumps one window of it
POWER_TOP = kalij_bridge_tb
POWER_WRAPPER = kalij_bridge_power_tb
POWER_SOURCES = $(BENCH_FILES) $(POWER_BENCH)

POWER_CASE = tests/cases/power_gate_tx_held.sed

.PHONY: idle-power idle-power-case idle-power-input1

# $(1) run folder, $(2) netlist, $(3) further options of the power script
# The workload runs once to its end for the windows and the verdict. Two runs
# of the wrapper then repeat it side by side, each dumping one window.
define idle_power
	@mkdir -p $(1)
	@rm -f $(1)/full.vcd $(1)/idle.vcd $(1)/windows.txt
	@printf '%s\n' $(2) $(POWER_SOURCES) > $(1)/sources.list
	@printf '%s\n' $(CELL_MODELS) > $(1)/models.list
	@start=$$(date +%s); \
	$(SIMULATE) $(1)/workload.log $(POWER_TOP) $(1)/sources.list $(1)/models.list \
		$(POWER_TIMEOUT_S) $(CHECK_THREADS) $(WORKLOAD); \
	{ grep -E '^FIGURE ' $(1)/workload.log; grep -E '^BENCH (PASS|FAIL)' $(1)/workload.log | tail -1; } > $(1)/windows.txt; \
	for window in full idle; do \
		$(SIMULATE) $(1)/$$window.log $(POWER_WRAPPER) $(1)/sources.list $(1)/models.list \
			$(POWER_TIMEOUT_S) $(POWER_THREADS) $(WORKLOAD) +dump_file=$(1)/$$window.vcd \
			+dump_start_ns=$$(sed -n "s/^FIGURE $${window}_start_ns //p" $(1)/windows.txt) \
			+dump_end_ns=$$(sed -n "s/^FIGURE $${window}_end_ns //p" $(1)/windows.txt) & \
	done; \
	wait; \
	echo "$(notdir $(1)) simulation $$(( $$(date +%s) - start )) s" >> $(POWER)/times.txt
	@start=$$(date +%s); \
	python3 scripts/idle_power.py --run $(1) --netlist $(2) --spef $(POWER_SPEF) \
		--cell-lib $(CELL_LIB) --sram-lib $(SRAM_LIB_KIT) --sdc $(SDC_FILE) \
		--scope $(POWER_WRAPPER)/bench/dut --limit-pct $(IDLE_LIMIT_PCT) $(3) > $(1)/idle_power.log 2>&1; \
	echo $$? > $(1)/status; \
	echo "$(notdir $(1)) power $$(( $$(date +%s) - start )) s" >> $(POWER)/times.txt; \
	cat $(1)/idle_power.log
endef

idle-power: $(POWER_DB)
	$(call idle_power,$(POWER)/run,$(POWER_NETLIST),--budget)
	@test "$$(cat $(POWER)/run/status)" = 0 || { echo "idle-power: FAIL"; exit 1; }

# Self-refresh with input 1 live and input 0's clock stopped, from the window
# testbench. GATE_NETLIST points its monitor at the enable flops of the
# netlist, and the simulator takes the define among the plusargs.
idle-power-input1: POWER_TOP = $(WINDOW_TOP)
idle-power-input1: POWER_WRAPPER = window_power_tb
idle-power-input1: POWER_SOURCES = $(WINDOW_FILES) tests/window/window_power_tb.sv
idle-power-input1: WORKLOAD = +define+GATE_NETLIST +test=input1_idle +period_ns=10.0
idle-power-input1: $(POWER_DB)
	$(call idle_power,$(POWER)/input1,$(POWER_NETLIST),--budget)
	@test "$$(cat $(POWER)/input1/status)" = 0 || { echo "idle-power-input1: FAIL"; exit 1; }

# The case holds the transmitter's root clock gate open in a copy of the
# netlist, so the link datapath keeps its clock in self-refresh. Where the
# clean netlist has been measured, the case must also measure higher.
idle-power-case: $(POWER_DB)
	@mkdir -p $(POWER)/case
	sed -f $(POWER_CASE) $(POWER_NETLIST) > $(POWER)/case/netlist.v
	@! cmp -s $(POWER_NETLIST) $(POWER)/case/netlist.v || { echo "idle-power-case: $(POWER_CASE) changed nothing"; exit 1; }
	$(call idle_power,$(POWER)/case,$(POWER)/case/netlist.v)
	@grep -q '^FAIL idle power: [0-9.]*% of full load' $(POWER)/case/idle_power.log \
		|| { echo "idle-power-case: $(POWER_CASE) kept idle power under $(IDLE_LIMIT_PCT)%"; exit 1; }
	@clean_pct=$$(sed -n 's/^idle_power_pct = //p' $(POWER)/run/idle_power.log 2>/dev/null); \
	case_pct=$$(sed -n 's/^idle_power_pct = //p' $(POWER)/case/idle_power.log); \
	if [ -n "$$clean_pct" ] && ! awk "BEGIN { exit !($$case_pct > $$clean_pct) }"; then \
		echo "idle-power-case: $(POWER_CASE) gave $$case_pct%, no more than the clean netlist's $$clean_pct%"; exit 1; \
	fi
	@echo "idle-power-case: $(POWER_CASE) took idle power over $(IDLE_LIMIT_PCT)%, as it must"
