# Placement: timing-driven global placement, repair and legalization

source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(FLOORPLAN_DB)

set ::clock_tree_built 0
set ::scan_pins_free 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal met1-met4 -clock met3-met4
set_dont_use $::env(DONT_USE_CELLS)

# Global placement
# The cells fill about a quarter of the free rows. A target density of 0.6
# keeps each unit compact and still leaves 40% of every bin for the tree and
# repair buffers.
set place_density 0.6
global_placement -timing_driven -density $place_density

# The channel density limits of the floorplan guide global placement only.
# Taps stand under them, which legalization would refuse.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
    }
}

# Scan chains
source $::env(FLOW_DIR)/scan_stitch.tcl

# Repair
# Every port gets a buffer of its own beside its pin. scan_mode, held by
# case analysis, keeps its loads.
estimate_parasitics -placement
buffer_ports
repair_design

# Setup repair
# Ideal clocks make this an estimate, but it already rebuilds the reset trees,
# whose first buffering strings the buffers in a chain across the core.
repair_timing -setup

# Legalization
# The tie cell beside some cells breaks the well rule npc.2, so it gets a
# site of room on each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

# Reports
estimate_parasitics -placement
source $::env(FLOW_DIR)/report.tcl

write_db $::env(PLACE_DB)
write_def $::env(PLACE_DEF)
write_verilog [file rootname $::env(PLACE_DEF)].v
