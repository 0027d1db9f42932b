# Own checks: the last netlist against the RTL, unknown outputs after reset,
# and a scan shift through every chain

include tools/checks.mk

CHECKS = $(RESULTS)/checks
CHECK_NETLIST ?= $(FINAL)/$(DESIGN).v
CHECK_DB ?= $(FINAL_DEF)
SCAN_REPORT ?= $(RESULTS)/logs/3_place.log

CLOCK_PORTS := $(shell python3 -c 'import json; print(*(clock["port"] for clock in json.load(open("design.json"))["clocks"]))')

# Scan ports
# The equivalence check holds scan in functional mode and compares no scan
# output, because the RTL has only the tied-off ports.
SCAN_HELD = scan_en=0 scan_mode=0
SCAN_OUTPUTS = scan_out
SCAN_CHAINS = 16

CELL_MODELS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
	$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
	$(SRAM_DIR)/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v

XCHECK_BENCH = tests/xcheck/kalij_bridge_xcheck_tb.sv
SCAN_BENCH = tests/scan/kalij_bridge_scan_tb.sv

EQUIV_CASE = tests/cases/equiv_rdata_tied.sed
XCHECK_CASE = tests/cases/xcheck_queue_count_unreset.patch
SCAN_CASE = tests/cases/scan_open_sb_irq.sed

.PHONY: checks equiv xcheck scan-shift checks-on-cases equiv-case equiv-copy-case xcheck-case scan-shift-case

checks: equiv xcheck scan-shift

checks-on-cases: equiv-case xcheck-case scan-shift-case

# Copy of the RTL in $(1) with patch $(2) applied
define patched_rtl
	@rm -rf $(1) && mkdir -p $(1)
	@cp --parents $(RTL_FILES) $(1)
	patch -s -p1 -d $(1) < $(2)
endef

# Equivalence
# Run folder $(1), netlist $(2). The status of the check is left in
# $(1)/status: 0 equal, 1 different, 2 no answer.
define equivalence
	@mkdir -p $(1)
	@printf '%s\n' $(RTL_FILES) > $(1)/rtl.list
	@start=$$(date +%s); \
	$(EQUIV_CHECK) $(1) $(2) $(DESIGN) $(1)/rtl.list "PIXELS_PER_CYCLE=$(PIXELS_PER_CYCLE)" \
		"$(CELL_LIB) $(SRAM_LIB_KIT)" "$(CLOCK_PORTS)" "$(SCAN_HELD)" "$(SCAN_OUTPUTS)" \
		$(EQUIV_BUDGET_S) $(CHECK_THREADS) > $(1)/summary.txt; \
	echo $$? > $(1)/status; \
	cat $(1)/summary.txt; \
	echo "$(notdir $(1)) $$(( $$(date +%s) - start )) s" >> $(CHECKS)/times.txt
endef

equiv: $(CHECK_DB)
	$(call equivalence,$(CHECKS)/equiv,$(CHECK_NETLIST))
	@test "$$(cat $(CHECKS)/equiv/status)" = 0 || { echo "equiv: FAIL"; exit 1; }

# The case ties one register input low in a copy of the netlist
equiv-case: $(CHECK_DB)
	@mkdir -p $(CHECKS)/equiv_case
	sed -f $(EQUIV_CASE) $(CHECK_NETLIST) > $(CHECKS)/equiv_case/netlist.v
	@! cmp -s $(CHECK_NETLIST) $(CHECKS)/equiv_case/netlist.v || { echo "equiv-case: $(EQUIV_CASE) changed nothing"; exit 1; }
	$(call equivalence,$(CHECKS)/equiv_case,$(CHECKS)/equiv_case/netlist.v)
	@test "$$(cat $(CHECKS)/equiv_case/status)" = 1 || { echo "equiv-case: $(EQUIV_CASE) was not found different"; exit 1; }
	@echo "equiv-case: $(EQUIV_CASE) found different, as it must be"

# The case opens one region copy of a clock gate for good, so that its
# enable no longer traces to its original's. The copy must stay unfolded and
# the proof must fail.
EQUIV_COPY_CASE = tests/cases/equiv_gate_copy_open.sed

equiv-copy-case: $(CHECK_DB)
	@mkdir -p $(CHECKS)/equiv_copy_case
	sed -f $(EQUIV_COPY_CASE) $(CHECK_NETLIST) > $(CHECKS)/equiv_copy_case/netlist.v
	@! cmp -s $(CHECK_NETLIST) $(CHECKS)/equiv_copy_case/netlist.v || { echo "equiv-copy-case: $(EQUIV_COPY_CASE) changed nothing"; exit 1; }
	$(call equivalence,$(CHECKS)/equiv_copy_case,$(CHECKS)/equiv_copy_case/netlist.v)
	@test "$$(cat $(CHECKS)/equiv_copy_case/status)" != 0 || { echo "equiv-copy-case: $(EQUIV_COPY_CASE) passed the proof"; exit 1; }
	@echo "equiv-copy-case: $(EQUIV_COPY_CASE) failed the proof, as it must"

# Unknown outputs after reset, on the RTL
# $(1) run folder, $(2) RTL under this folder
define xcheck
	@mkdir -p $(1)
	@printf '%s\n' $(addprefix $(2),$(RTL_FILES)) $(XCHECK_BENCH) > $(1)/sources.list
	@printf '%s\n' $(CELL_MODELS) > $(1)/models.list
	@start=$$(date +%s); \
	$(SIMULATE) $(1)/sim.log kalij_bridge_xcheck_tb $(1)/sources.list $(1)/models.list \
		$(SIM_TIMEOUT_S) $(CHECK_THREADS) PIXELS_PER_CYCLE=$(PIXELS_PER_CYCLE); \
	echo $$? > $(1)/status; \
	grep -h 'XCHECK' $(1)/sim.log | head -40; \
	echo "$(notdir $(1)) $$(( $$(date +%s) - start )) s" >> $(CHECKS)/times.txt
endef

xcheck:
	$(call xcheck,$(CHECKS)/xcheck,)
	@test "$$(cat $(CHECKS)/xcheck/status)" = 0 && grep -qx 'XCHECK PASS' $(CHECKS)/xcheck/sim.log \
		|| { echo "xcheck: FAIL"; exit 1; }

xcheck-case:
	$(call patched_rtl,$(CHECKS)/xcheck_case/rtl,$(XCHECK_CASE))
	$(call xcheck,$(CHECKS)/xcheck_case,$(CHECKS)/xcheck_case/rtl/)
	@grep -q 'XCHECK FAIL: [0-9]* unknown' $(CHECKS)/xcheck_case/sim.log || { echo "xcheck-case: $(XCHECK_CASE) showed no unknown output"; exit 1; }
	@echo "xcheck-case: $(XCHECK_CASE) left outputs unknown, as it must"

# Scan shift on the netlist
# Chain lengths come from the lines that stitching prints, one for each chain.
# $(1) run folder, $(2) netlist
define scan_shift
	@mkdir -p $(1)
	@grep -E '^Scan: chain [0-9]+ on [a-z0-9_]+, [0-9]+ flops$$' $(SCAN_REPORT) \
		| awk '{ sub(",", "", $$5); print "+chain_length" $$3 "=" $$6 }' | sort -u > $(1)/lengths.txt
	@grep -E '^Scan: chain [0-9]+ starts with [0-9]+ falling-edge flops$$' $(SCAN_REPORT) \
		| awk '{ print "+chain_falling" $$3 "=" $$6 }' | sort -u > $(1)/falling.txt
	@test "$$(sed 's/=.*//' $(1)/lengths.txt | sort -u | wc -l) $$(wc -l < $(1)/lengths.txt)" = "$(SCAN_CHAINS) $(SCAN_CHAINS)" \
		|| { echo "scan-shift: $(SCAN_REPORT) does not give the length of each of $(SCAN_CHAINS) chains"; exit 1; }
	@printf '%s\n' $(2) $(SCAN_BENCH) > $(1)/sources.list
	@printf '%s\n' $(CELL_MODELS) > $(1)/models.list
	@start=$$(date +%s); \
	$(SIMULATE) $(1)/sim.log kalij_bridge_scan_tb $(1)/sources.list $(1)/models.list \
		$(SIM_TIMEOUT_S) $(CHECK_THREADS) $$(cat $(1)/lengths.txt $(1)/falling.txt); \
	echo $$? > $(1)/status; \
	grep -h 'SCAN ' $(1)/sim.log; \
	echo "$(notdir $(1)) $$(( $$(date +%s) - start )) s" >> $(CHECKS)/times.txt
endef

scan-shift: $(CHECK_DB)
	$(call scan_shift,$(CHECKS)/scan,$(CHECK_NETLIST))
	@test "$$(cat $(CHECKS)/scan/status)" = 0 && grep -q '^SCAN PASS' $(CHECKS)/scan/sim.log \
		|| { echo "scan-shift: FAIL"; exit 1; }

# The case opens one scan data pin in a copy of the netlist
scan-shift-case: $(CHECK_DB)
	@mkdir -p $(CHECKS)/scan_case
	sed -f $(SCAN_CASE) $(CHECK_NETLIST) > $(CHECKS)/scan_case/netlist.v
	@! cmp -s $(CHECK_NETLIST) $(CHECKS)/scan_case/netlist.v || { echo "scan-shift-case: $(SCAN_CASE) changed nothing"; exit 1; }
	$(call scan_shift,$(CHECKS)/scan_case,$(CHECKS)/scan_case/netlist.v)
	@grep -q 'SCAN FAIL: [0-9]* of' $(CHECKS)/scan_case/sim.log || { echo "scan-shift-case: $(SCAN_CASE) broke no chain"; exit 1; }
	@echo "scan-shift-case: $(SCAN_CASE) broke a chain, as it must"

# Scan order in the floorplan check
# The case turns rising-edge flops into the falling-edge kind in a copy of
# the placed design, so falling-edge flops stand behind rising-edge ones.
FLOORPLAN_CASE = tests/cases/scan_falling_behind_rising.sed

.PHONY: floorplan-case
floorplan-case: $(PLACE_DB)
	@mkdir -p $(CHECKS)/floorplan_case
	sed -f $(FLOORPLAN_CASE) $(PLACE_DEF) > $(CHECKS)/floorplan_case/place.def
	@python3 scripts/check_floorplan.py --chains $(CHECKS)/floorplan_case/place.def > $(CHECKS)/floorplan_case/check.log || true
	@grep -E '^FAIL chains: .*behind a rising-edge flop' $(CHECKS)/floorplan_case/check.log \
		|| { echo "floorplan-case: $(FLOORPLAN_CASE) passed the scan order check"; exit 1; }
	@echo "floorplan-case: the scan order check failed on $(FLOORPLAN_CASE), as it must"

# Port paths
# Worst setup at ss and hold at ff through the HDMI inputs and the eDP
# outputs, in each mode, one corner a session, for the run records
PORT_REPORTS = $(RESULTS)/reports/ports

.PHONY: port-paths
port-paths: $(FINAL_DEF)
	@mkdir -p $(PORT_REPORTS)
	@for mode in func shift; do \
		for corner in slow fast; do \
			lib=$(CELL_LIB); test $$corner = fast && lib=$(FAST_CELL_LIB); \
			$(FLOW_ENV) PORT_CELL_LIB=$$lib PORT_SPEF=$(FINAL)/$(DESIGN)_$$corner.spef PORT_SDC=constraints/$$mode.sdc \
				openroad -no_splash -threads 2 -exit scripts/port_paths.tcl > $(PORT_REPORTS)/$${mode}_$$corner.txt 2>&1 & \
		done; \
	done; wait
	@for report in $(PORT_REPORTS)/*.txt; do \
		grep -q 'slack' $$report || { echo "port-paths: no path in $$report"; exit 1; }; \
		echo "$$report: $$(grep -E 'slack \((MET|VIOLATED)\)' $$report | awk '{ print $$1 }' | tr '\n' ' ')"; \
	done
