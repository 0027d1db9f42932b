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

# The unit regions go too, since buffers of no unit must be free to stand
# in them from legalization on.
foreach group [[ord::get_db_block] getGroups] {
    foreach inst [$group getInsts] {
        $group removeInst $inst
    }
    odb::dbGroup_destroy $group
}
foreach region [[ord::get_db_block] getRegions] {
    odb::dbRegion_destroy $region
}

# SRAM capture registers
# Global placement pulls the registers that capture each macro's read data
# toward their readers at the bank select, up to millimetres from the macro.
# The read has only half a cycle, so each one goes back beside its data pin,
# just outside the macro's read face.
set capture_gap [expr {round(8.0 * [ord::microns_to_dbu 1])}]
set moved 0
foreach sram [get_cells -filter "ref_name == sky130_sram_2kbyte_1rw1r_32x512_8" *] {
    set macro [sta::sta_to_db_inst $sram]
    set box [$macro getBBox]
    set middle_y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach data_pin [get_pins [get_full_name $sram]/dout1*] {
        lassign [[sta::sta_to_db_pin $data_pin] getAvgXY] found pin_x pin_y
        if {!$found} {
            error "place: no shape for [get_full_name $data_pin]"
        }
        foreach end [get_fanout -from $data_pin -endpoints_only] {
            set flop [sta::sta_to_db_inst [get_cells -of_objects $end]]
            if {$pin_y > $middle_y} {
                set y [expr {[$box yMax] + $capture_gap}]
            } else {
                set y [expr {[$box yMin] - $capture_gap - [[$flop getMaster] getHeight]}]
            }
            $flop setLocation [expr {$pin_x - [[$flop getMaster] getWidth] / 2}] $y
            incr moved
        }
    }
}
puts "Place: $moved capture registers moved beside their SRAM read data pins"

# Scan chains
source $::env(FLOW_DIR)/scan_stitch.tcl

# Repair
# Every port gets a buffer of its own beside its pin. scan_mode, held by
# case analysis, keeps its loads.
estimate_parasitics -placement
buffer_ports

# The constraints hold scan_mode at 0, and a constant net gets no slew, so
# repair would leave its long nets to the mux selects and clock-gate test
# enables unbuffered. It is freed for the electrical repairs of every stage,
# since the pin does switch on a tester.
unset_case_analysis [get_ports scan_mode]
repair_design
set_case_analysis 0 [get_ports scan_mode]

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
