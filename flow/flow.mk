# Layout flow: synthesis, floorplan and placement, one folder and database
# per stage. A stage runs again when the content of its inputs or settings
# changes, not when only their dates do.

DESIGN ?= kalij_bridge
BUILD ?= build
PIXELS_PER_CYCLE ?= 4
RESULTS = $(BUILD)/$(DESIGN)$(if $(filter-out 4,$(PIXELS_PER_CYCLE)),_ppc$(PIXELS_PER_CYCLE))

SYNTH_NETLIST = $(RESULTS)/synth/$(DESIGN).v
FLOORPLAN_DB = $(RESULTS)/floorplan/$(DESIGN).odb
PLACE_DB = $(RESULTS)/place/$(DESIGN).odb
PLACE_DEF = $(RESULTS)/place/$(DESIGN).def
PICTURE = runs/$(DESIGN)_place.png

PLATFORM_DIR = $(FLOW_HOME)/platforms/sky130hd
TECH_LEF = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
SC_LEF = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
CELL_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_LEF = $(SRAM_DIR)/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
SRAM_LIB_KIT = $(SRAM_DIR)/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
SRAM_LIB = $(RESULTS)/views/sky130_sram_2kbyte_1rw1r_32x512_8_layout.lib
SDC_FILE = constraints/func.sdc
SIGNOFF_SDC_DIR = /opt/signoff
SIGNOFF_JOBS ?= 8

# Cells kept out of synthesis and repair: probe and power-domain cells, and
# scan flops, which only the floorplan stage brings in
DONT_USE_CELLS = *__probe_p_* *__probec_p_* *__lpflow_* *__sdf* *__sedf*

RTL_FILES := $(shell python3 flow/design_files.py files)
RTL_INCLUDES := $(shell python3 flow/design_files.py inc)

FLOW_ENV = DESIGN=$(DESIGN) FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) \
	TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) SRAM_LEF=$(SRAM_LEF) CELL_LIB=$(CELL_LIB) SRAM_LIB=$(SRAM_LIB) \
	SDC_FILE=$(SDC_FILE) SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR) DONT_USE_CELLS="$(DONT_USE_CELLS)" \
	PIXELS_PER_CYCLE=$(PIXELS_PER_CYCLE) SYNTH_THREADS=$(SYNTH_THREADS) \
	RTL_LIST=$(RESULTS)/synth/rtl.list RTL_INCLUDES="$(RTL_INCLUDES)" \
	SYNTH_NETLIST=$(SYNTH_NETLIST) FLOORPLAN_DB=$(FLOORPLAN_DB) PLACE_DB=$(PLACE_DB) PLACE_DEF=$(PLACE_DEF) \
	REPORTS=$(RESULTS)/reports

# Stamp $@ with the hash of files $(1) and settings $(2); its date changes
# only with its content.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Run stage $(1) with command $(2), logged and timed
define run_stage
	@mkdir -p $(RESULTS)/logs $(RESULTS)/reports $(@D)
	@echo "$(1): $(2)"
	@start=$$(date +%s); \
	$(FLOW_ENV) $(2) > $(RESULTS)/logs/$(1).log 2>&1 || { tail -30 $(RESULTS)/logs/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(RESULTS)/logs/times.txt
endef

.PHONY: synth floorplan place picture flow check-floorplan early FORCE
FORCE:

synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_DB)
place: $(PLACE_DB)
flow: place

# Synthesis
$(RESULTS)/synth/inputs.sha256: FORCE
	$(call stamp,$(RTL_FILES) tools/synth.tcl tools/tools.mk $(SDC_FILE) $(CELL_LIB) $(SRAM_LIB_KIT) flow/sram_view.py,$(PIXELS_PER_CYCLE) $(DONT_USE_CELLS) $(RTL_INCLUDES))

$(SYNTH_NETLIST): $(RESULTS)/synth/inputs.sha256
	@mkdir -p $(RESULTS)/views
	@printf '%s\n' $(RTL_FILES) > $(RESULTS)/synth/rtl.list
	python3 flow/sram_view.py $(SRAM_LIB_KIT) $(SRAM_LIB)
	$(call run_stage,1_synth,$(SYNTH))
	python3 flow/cell_counts.py $@ | tee $(RESULTS)/reports/synth_cells.txt

# Floorplan, scan flops, pins, taps and power grid
FLOORPLAN_SCRIPTS = flow/floorplan.tcl flow/libraries.tcl flow/scan_swap.tcl flow/pins.tcl flow/power.tcl

$(RESULTS)/floorplan/inputs.sha256: $(SYNTH_NETLIST) FORCE
	$(call stamp,$< $(FLOORPLAN_SCRIPTS) $(SRAM_LEF),$(DONT_USE_CELLS))

$(FLOORPLAN_DB): $(RESULTS)/floorplan/inputs.sha256
	$(call run_stage,2_floorplan,$(PNR) flow/floorplan.tcl)

# Placement, scan chains and repair
PLACE_SCRIPTS = flow/place.tcl flow/scan_stitch.tcl flow/report.tcl flow/libraries.tcl

$(RESULTS)/place/inputs.sha256: $(FLOORPLAN_DB) FORCE
	$(call stamp,$< $(PLACE_SCRIPTS) $(SDC_FILE),$(DONT_USE_CELLS))

$(PLACE_DB): $(RESULTS)/place/inputs.sha256
	$(call run_stage,3_place,$(PNR) flow/place.tcl)

# Picture of the placed design
picture: $(PICTURE)

$(PICTURE): $(PLACE_DB) flow/picture.tcl
	@echo "picture: $@"
	@$(FLOW_ENV) PICTURE=$@ QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl > $(RESULTS)/logs/picture.log 2>&1

# Floorplan and scan plan of the placed design
check-floorplan: $(PLACE_DB)
	python3 scripts/check_floorplan.py --chains $(PLACE_DEF)

# Constraints and taps of the placed design, before routing
early: $(PLACE_DB)
	signoff run signoff/$(DESIGN).toml --early $(PLACE_DEF) --out $(BUILD)/signoff/$(DESIGN).early -j $(SIGNOFF_JOBS)
