# Layout flow: synthesis, floorplan, placement, clock trees, routing and the
# final views, one folder and database per stage. A stage runs again when the
# content of its inputs or settings changes, not when only their dates do.

DESIGN ?= kalij_bridge
BUILD ?= build
PIXELS_PER_CYCLE ?= 4

RESULTS = $(BUILD)/$(DESIGN)$(if $(filter-out 4,$(PIXELS_PER_CYCLE)),_ppc$(PIXELS_PER_CYCLE))

SYNTH_NETLIST = $(RESULTS)/synth/$(DESIGN).v
FLOORPLAN_DB = $(RESULTS)/floorplan/$(DESIGN).odb
PLACE_DB = $(RESULTS)/place/$(DESIGN).odb
PLACE_DEF = $(RESULTS)/place/$(DESIGN).def
CTS_DB = $(RESULTS)/cts/$(DESIGN).odb
CTS_DEF = $(RESULTS)/cts/$(DESIGN).def
HOLD_BUFFERS = $(RESULTS)/cts/hold_buffers.txt
ROUTE_HOLD_BUFFERS = $(RESULTS)/route/hold_buffers.txt
ROUTE_DB = $(RESULTS)/route/$(DESIGN).odb
ROUTE_DEF = $(RESULTS)/route/$(DESIGN).def
ECO = $(RESULTS)/eco
ECO_DB = $(ECO)/$(DESIGN).odb
ECO_DEF = $(ECO)/$(DESIGN).def
ECO_HOLD_BUFFERS = $(ECO)/hold_buffers.txt
FINAL = $(RESULTS)/final
FINAL_DB = $(FINAL)/$(DESIGN).odb
FINAL_DEF = $(FINAL)/$(DESIGN).def
FINAL_GDS = $(FINAL)/$(DESIGN).gds
PICTURE = runs/$(DESIGN).png

PLATFORM_DIR = $(FLOW_HOME)/platforms/sky130hd
TECH_LEF = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
SC_LEF = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
CELL_LEF = $(RESULTS)/views/sky130_fd_sc_hd_merged.lef
CELL_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
FAST_CELL_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
CELL_GDS = $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds
SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_LEF = $(SRAM_DIR)/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
SRAM_LIB_KIT = $(SRAM_DIR)/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
SRAM_LIB = $(RESULTS)/views/sky130_sram_2kbyte_1rw1r_32x512_8_layout.lib
SRAM_GDS = $(SRAM_DIR)/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds
RC_MAX = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
RC_MIN = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
SDC_FILE = constraints/func.sdc
SIGNOFF_SDC_DIR = /opt/signoff
SIGNOFF_JOBS ?= 8

# Cells kept out of synthesis and repair: probe and power-domain cells, and
# scan flops, which only the floorplan stage brings in
DONT_USE_CELLS = *__probe_p_* *__probec_p_* *__lpflow_* *__sdf* *__sedf*

RTL_FILES := $(shell python3 flow/design_files.py files)
RTL_INCLUDES := $(shell python3 flow/design_files.py inc)

FLOW_ENV = DESIGN=$(DESIGN) FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) \
	TECH_LEF=$(TECH_LEF) SC_LEF=$(CELL_LEF) SRAM_LEF=$(SRAM_LEF) CELL_LIB=$(CELL_LIB) SRAM_LIB=$(SRAM_LIB) \
	FAST_CELL_LIB=$(FAST_CELL_LIB) RC_MAX=$(RC_MAX) RC_MIN=$(RC_MIN) \
	SDC_FILE=$(SDC_FILE) SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR) DONT_USE_CELLS="$(DONT_USE_CELLS)" \
	PIXELS_PER_CYCLE=$(PIXELS_PER_CYCLE) SYNTH_THREADS=$(SYNTH_THREADS) \
	RTL_LIST=$(RESULTS)/synth/rtl.list RTL_INCLUDES="$(RTL_INCLUDES)" \
	SYNTH_NETLIST=$(SYNTH_NETLIST) FLOORPLAN_DB=$(FLOORPLAN_DB) PLACE_DB=$(PLACE_DB) PLACE_DEF=$(PLACE_DEF) \
	CTS_DB=$(CTS_DB) CTS_DEF=$(CTS_DEF) HOLD_BUFFERS=$(HOLD_BUFFERS) ROUTE_HOLD_BUFFERS=$(ROUTE_HOLD_BUFFERS) ROUTE_DB=$(ROUTE_DB) ROUTE_DEF=$(ROUTE_DEF) \
	ECO=$(ECO) ECO_DB=$(ECO_DB) ECO_DEF=$(ECO_DEF) ECO_HOLD_BUFFERS=$(ECO_HOLD_BUFFERS) \
	ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	FINAL=$(FINAL) FINAL_DB=$(FINAL_DB) FINAL_DEF=$(FINAL_DEF) REPORTS=$(RESULTS)/reports

# Stamp $@ with the hash of files $(1) and settings $(2); its date changes
# only with its content.
define stamp
	@mkdir -p $(@D)
	@new=$@.$$$$; { sha256sum $(1); echo '$(2)'; } | sha256sum > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

# Run stage $(1) with command $(2), logged and timed
define run_stage
	@mkdir -p $(RESULTS)/logs $(RESULTS)/reports $(@D)
	@echo "$(1): $(2)"
	@start=$$(date +%s); \
	$(FLOW_ENV) $(2) > $(RESULTS)/logs/$(1).log 2>&1 || { tail -30 $(RESULTS)/logs/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(RESULTS)/logs/times.txt
endef

# A stage that fails leaves no target behind, so that make runs it again.
.DELETE_ON_ERROR:

.PHONY: synth floorplan place cts route eco finish picture flow check-floorplan check-layout \
	check-clocks check-clock-margins offsets-table check-hold-buffers check-utilization layout-cases early FORCE
FORCE:

synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_DB)
place: $(PLACE_DB)
cts: $(CTS_DB)
route: $(ROUTE_DB)
eco: $(ECO_DB)
finish: $(FINAL_GDS)
flow: finish

# Synthesis
$(RESULTS)/synth/inputs.sha256: FORCE
	$(call stamp,$(RTL_FILES) tools/synth.tcl tools/tools.mk $(SDC_FILE) $(CELL_LIB) $(SRAM_LIB_KIT) flow/sram_view.py,$(PIXELS_PER_CYCLE) $(DONT_USE_CELLS) $(RTL_INCLUDES))

$(SYNTH_NETLIST): $(RESULTS)/synth/inputs.sha256
	@mkdir -p $(RESULTS)/views
	@printf '%s\n' $(RTL_FILES) > $(RESULTS)/synth/rtl.list
	python3 flow/sram_view.py $(SRAM_LIB_KIT) $(SRAM_LIB)
	$(call run_stage,1_synth,$(SYNTH))
	python3 flow/cell_counts.py $@ | tee $(RESULTS)/reports/synth_cells.txt

# Cell LEF for the layout
# A few cells draw an mcon in their GDS that their LEF leaves out. The run-time
# copy shows each one to the router as an obstruction, so that no via of its
# own lands on it.
$(RESULTS)/views/cell_lef.sha256: FORCE
	$(call stamp,$(SC_LEF) $(CELL_GDS) flow/cell_lef.py,)

$(CELL_LEF): $(RESULTS)/views/cell_lef.sha256
	python3 flow/cell_lef.py $(SC_LEF) $(CELL_GDS) $@ > $(RESULTS)/views/cell_lef.log
	@tail -1 $(RESULTS)/views/cell_lef.log

# Floorplan, scan flops, pins, taps and power grid
FLOORPLAN_SCRIPTS = flow/floorplan.tcl flow/libraries.tcl flow/scan_swap.tcl flow/pins.tcl flow/power.tcl

$(RESULTS)/floorplan/inputs.sha256: $(SYNTH_NETLIST) $(CELL_LEF) FORCE
	$(call stamp,$< $(CELL_LEF) $(FLOORPLAN_SCRIPTS) $(SRAM_LEF),$(DONT_USE_CELLS))

$(FLOORPLAN_DB): $(RESULTS)/floorplan/inputs.sha256
	$(call run_stage,2_floorplan,$(PNR) flow/floorplan.tcl)

# Placement, scan chains and repair
PLACE_SCRIPTS = flow/place.tcl flow/scan_stitch.tcl flow/report.tcl flow/libraries.tcl

$(RESULTS)/place/inputs.sha256: $(FLOORPLAN_DB) FORCE
	$(call stamp,$< $(PLACE_SCRIPTS) $(SDC_FILE),$(DONT_USE_CELLS))

$(PLACE_DB): $(RESULTS)/place/inputs.sha256
	$(call run_stage,3_place,$(PNR) flow/place.tcl)

# Clock trees, and repair at both corners
CTS_SCRIPTS = flow/cts.tcl flow/core_tree.tcl flow/corners.tcl flow/report.tcl

$(RESULTS)/cts/inputs.sha256: $(PLACE_DB) FORCE
	$(call stamp,$< $(CTS_SCRIPTS) $(SDC_FILE) $(FAST_CELL_LIB),$(DONT_USE_CELLS))

$(CTS_DB): $(RESULTS)/cts/inputs.sha256
	$(call run_stage,4_cts,$(PNR) flow/cts.tcl)

# Global and detailed routing, antennas, decap and fill
ROUTE_SCRIPTS = flow/route.tcl flow/corners.tcl flow/report.tcl

$(RESULTS)/route/inputs.sha256: $(CTS_DB) FORCE
	$(call stamp,$< $(ROUTE_SCRIPTS) $(SDC_FILE),$(DONT_USE_CELLS))

$(ROUTE_DB): $(RESULTS)/route/inputs.sha256
	$(call run_stage,5_route,$(PNR) flow/route.tcl)

# Repair on the routed layout, with parasitics extracted at both corners,
# and incremental routing of the changed nets
ECO_SCRIPTS = flow/eco.tcl flow/eco_round.tcl flow/corners.tcl flow/report.tcl

# Hold margin of the repair
ECO_HOLD_MARGIN = 0.05

$(ECO)/inputs.sha256: $(ROUTE_DB) FORCE
	$(call stamp,$< $(ECO_SCRIPTS) $(SDC_FILE) $(RC_MAX) $(RC_MIN),$(DONT_USE_CELLS) $(ECO_HOLD_MARGIN))

$(ECO_DB): $(ECO)/inputs.sha256
	$(call run_stage,5_eco,$(PNR) flow/eco.tcl)

# Final views: DEF, database, netlist, SPEF at both corners, and the GDS
# with the cells' and the SRAM's own layout
FINISH_SCRIPTS = flow/finish.tcl flow/corners.tcl flow/report.tcl

$(RESULTS)/final/inputs.sha256: $(ECO_DB) FORCE
	$(call stamp,$< $(FINISH_SCRIPTS) $(SDC_FILE) $(RC_MAX) $(RC_MIN),)

$(FINAL_DEF): $(RESULTS)/final/inputs.sha256
	$(call run_stage,6_finish,$(PNR) flow/finish.tcl)

$(RESULTS)/final/gds_inputs.sha256: $(FINAL_DEF) FORCE
	$(call stamp,$< flow/gds.py $(PLATFORM_DIR)/sky130hd.lyt $(CELL_GDS) $(SRAM_GDS),)

$(FINAL_GDS): $(RESULTS)/final/gds_inputs.sha256
	$(call run_stage,6_gds,klayout -zz -r flow/gds.py -rd def_file=$(FINAL_DEF) -rd gds_file=$@ \
		-rd lyt_file=$(PLATFORM_DIR)/sky130hd.lyt -rd lef_files="$(TECH_LEF) $(SC_LEF) $(SRAM_LEF)" \
		-rd gds_files="$(CELL_GDS) $(SRAM_GDS)")

# Picture of the routed design
picture: $(PICTURE)

$(PICTURE): $(FINAL_DEF) flow/picture.tcl
	@echo "picture: $@"
	@$(FLOW_ENV) PICTURE=$@ QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl > $(RESULTS)/logs/picture.log 2>&1

# Floorplan and scan plan of the placed design
check-floorplan: $(PLACE_DB)
	python3 scripts/check_floorplan.py --chains $(PLACE_DEF)

# Own checks of the final layout
# Clock trees at the slow corner, with the table of scheduled offsets; the
# hold-buffer budget; utilization, outline and scan on the final placement.
# The offsets table stays in the build folder, and offsets-table copies it
# to the run records when asked.
OFFSETS_TABLE = $(RESULTS)/reports/clock_offsets.rst
CLOCK_CHECK_ENV = $(FLOW_ENV) CHECK_DB=$(FINAL_DB) SPEF_SLOW=$(FINAL)/$(DESIGN)_slow.spef \
	SPEF_FAST=$(FINAL)/$(DESIGN)_fast.spef

check-layout: check-clocks check-hold-buffers check-utilization

check-clocks: $(FINAL_DEF)
	@echo "check-clocks: scripts/check_clocks.tcl on $(FINAL_DB)"
	@$(CLOCK_CHECK_ENV) OFFSETS_TABLE=$(OFFSETS_TABLE) $(PNR) scripts/check_clocks.tcl > $(RESULTS)/logs/check_clocks.log 2>&1 \
		|| { grep -E '^(PASS|FAIL)|check|Error' $(RESULTS)/logs/check_clocks.log; exit 1; }
	@grep -E '^(PASS|FAIL)|^clock check' $(RESULTS)/logs/check_clocks.log

# The same check with each tree 0.2 ns under its insertion limit, the
# margin of release 1.3
check-clock-margins: $(FINAL_DEF)
	@mkdir -p $(RESULTS)/reports/margins
	@$(CLOCK_CHECK_ENV) OFFSETS_TABLE=$(RESULTS)/reports/margins/clock_offsets.rst INSERTION_MARGIN=0.2 \
		$(PNR) scripts/check_clocks.tcl > $(RESULTS)/logs/check_clock_margins.log 2>&1 \
		|| { grep -E '^(PASS|FAIL) insertion|check|Error' $(RESULTS)/logs/check_clock_margins.log; exit 1; }
	@grep -E '^(PASS|FAIL) insertion|^clock check' $(RESULTS)/logs/check_clock_margins.log

offsets-table: check-clocks
	cp $(OFFSETS_TABLE) runs/clock_offsets.rst

check-hold-buffers: $(FINAL_DEF)
	python3 scripts/check_hold_buffers.py $(FINAL_DEF) $(HOLD_BUFFERS) $(ROUTE_HOLD_BUFFERS) $(ECO_HOLD_BUFFERS)

check-utilization: $(FINAL_DEF)
	python3 scripts/check_floorplan.py --final --chains $(FINAL_DEF)

# Each check fails on its bad input in tests/cases.
LAYOUT_CASES = $(RESULTS)/cases

# Clock check on case $(1) of tests/cases, which must fail with FAIL $(2)
define clock_case
	@! $(CLOCK_CHECK_ENV) OFFSETS_TABLE=$(LAYOUT_CASES)/$(1).rst CLOCK_CASE=tests/cases/$(1).tcl \
		$(PNR) scripts/check_clocks.tcl > $(LAYOUT_CASES)/$(1).log 2>&1 \
		|| { echo "check-clocks passed tests/cases/$(1).tcl"; exit 1; }
	@grep -E '^FAIL $(2)' $(LAYOUT_CASES)/$(1).log \
		|| { echo "check-clocks failed tests/cases/$(1).tcl, but not on $(2)"; exit 1; }
endef

layout-cases: $(FINAL_DEF)
	@mkdir -p $(LAYOUT_CASES)
	$(call clock_case,clock_read_early,sram read clocks)
	$(call clock_case,clock_enable_on_root,offset u_gate_pipe)
	$(call clock_case,clock_port_fall_at_pin,skew rx1_clk)
	@! python3 scripts/check_hold_buffers.py tests/cases/hold_buffers_heavy.def tests/cases/hold_buffers_heavy.txt \
		|| { echo "check-hold-buffers passed tests/cases/hold_buffers_heavy.def"; exit 1; }
	@sed -f tests/cases/utilization_decap_counted.sed $(FINAL_DEF) > $(LAYOUT_CASES)/utilization.def
	@python3 scripts/check_floorplan.py --final $(LAYOUT_CASES)/utilization.def > $(LAYOUT_CASES)/utilization.log || true
	@grep '^FAIL utilization' $(LAYOUT_CASES)/utilization.log \
		|| { echo "check-utilization passed tests/cases/utilization_decap_counted.sed"; exit 1; }
	@echo "layout-cases: every check failed on its bad input"

# Constraints and taps of the placed design, before routing
early: $(PLACE_DB)
	signoff run signoff/$(DESIGN).toml --early $(PLACE_DEF) --out $(BUILD)/signoff/$(DESIGN).early -j $(SIGNOFF_JOBS)

# The flow-report check fails on each of its bad report folders: negative
# slack with router violations, and a slew miss in an otherwise clean report.
FLOW_REPORT_CASES = tests/cases/flow_report_negative tests/cases/flow_report_slew

.PHONY: flow-report-cases
flow-report-cases:
	@for case in $(FLOW_REPORT_CASES); do \
		python3 scripts/check_flow_report.py --logs $$case > $(BUILD)/flow_report_case.log 2>&1 \
			&& { echo "flow-report-cases: $$case passed"; exit 1; }; \
		grep '^FAIL' $(BUILD)/flow_report_case.log; \
	done; echo "flow-report-cases: the check failed on every bad report"
