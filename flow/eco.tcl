# Repair on the routed layout with extracted parasitics

source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/eco_round.tcl
read_db $::env(ROUTE_DB)

set ::clock_tree_built 1
set ::scan_pins_free 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal met1-met4 -clock met3-met4
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set block [ord::get_db_block]
file mkdir $::env(ECO)

extract_corners $::env(ECO)

# Electrical misses before repair
# scan_mode is freed here as for the repair below (see the placement stage).
unset_case_analysis [get_ports scan_mode]
puts "Report: slew, capacitance and fanout misses before repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
set_case_analysis 0 [get_ports scan_mode]

# Layout before repair
# Each cell's master and place, and each net's pins, so that only what
# repair touched is legalized and routed again.
puts "ECO: [remove_fills] fill and decap cells removed"

set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
set net_pins [all_pin_places]

global_route -start_incremental

# Slew, capacitance and fanout
unset_case_analysis [get_ports scan_mode]
repair_design -slew_margin 20 -cap_margin 10
set_case_analysis 0 [get_ports scan_mode]

# Setup and hold
repair_timing -setup -setup_margin 0.05
set before_hold [dict create]
foreach inst [$block getInsts] {
    dict set before_hold [$inst getName] 1
}
# Hold repair may not take a driver down a size: it did so to an SRAM
# address buffer (buf_4 to buf_2), whose long wire then broke the slew limit.
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_size_down
set hold_cells [dict create]
foreach inst [$block getInsts] {
    if {![dict exists $before_hold [$inst getName]]} {
        dict set hold_cells [$inst getName] 1
    }
}

# Slew again after the hold cells
# Buffers that this repair adds are not hold cells.
unset_case_analysis [get_ports scan_mode]
repair_design -slew_margin 20 -cap_margin 10
set_case_analysis 0 [get_ports scan_mode]

# Cell lists
# Hold cells are counted with those of the earlier stages for the hold-buffer
# budget. Every added and resized cell is listed.
set hold_list [open $::env(ECO_HOLD_BUFFERS) w]
set added_list [open $::env(ECO)/added_cells.txt w]
set resized_list [open $::env(ECO)/resized_cells.txt w]
set new_cells {}
set added 0
set hold_added 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $masters $name]} {
        lappend new_cells $inst
        incr added
        puts $added_list "$name $master"
        if {[dict exists $hold_cells $name]} {
            puts $hold_list "$name $master"
            incr hold_added
        }
    } elseif {[dict get $masters $name] ne $master} {
        lappend new_cells $inst
        incr resized
        puts $resized_list "$name [dict get $masters $name] $master"
    }
}
close $hold_list
close $added_list
close $resized_list
puts "ECO: $added cells added ($hold_added for hold), $resized resized"

legalize [lmap inst $new_cells {$inst getName}]

remove_changed_wires $net_pins

fill_and_route eco

# Drivers of detoured nets
# Where the column gap beside an SRAM is full, the router takes a new net
# round the macro, and a 4x repair buffer cannot drive the 2 mm detour
# (2.2 ns of slew on the layout of 33e4f54). Wire resistance is small next
# to the driver's, so each such driver is sized up in place, and only its
# nets are routed again.
extract_corners $::env(ECO)
unset_case_analysis [get_ports scan_mode]
report_check_types -max_slew -max_capacitance -violators -digits 3 > $::env(ECO)/detour_misses.txt
set_case_analysis 0 [get_ports scan_mode]

set drivers [dict create]
set listing [open $::env(ECO)/detour_misses.txt]
foreach line [split [read $listing] "\n"] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
        continue
    }
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin] != 1} {
        error "ECO: no single pin $pin_name in the slew and capacitance misses"
    }
    if {[get_property $pin direction] ne "output"} {
        set pin [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    }
    if {[llength $pin] != 1} {
        puts "ECO: $pin_name has no cell that drives it"
        continue
    }
    dict set drivers [get_full_name [get_cells -of_objects $pin]] 1
}
close $listing

set resized_list [open $::env(ECO)/resized_cells.txt a]
set upsized {}
foreach name [dict keys $drivers] {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {![regexp {^(sky130_fd_sc_hd__(buf|inv))_[0-9]+$} $master -> family]} {
        puts "ECO: detour driver $name ($master) is no buffer or inverter and keeps its size"
        continue
    }
    if {$master eq "${family}_16"} {
        continue
    }
    puts $resized_list "$name $master ${family}_16"
    lappend upsized $inst
}
close $resized_list
puts "ECO: [llength $upsized] drivers of detoured nets sized up"

if {[llength $upsized]} {
    set net_pins [all_pin_places]
    global_route -start_incremental
    foreach inst $upsized {
        replace_cell [get_cells [$inst getName]] [regsub {_[0-9]+$} [[$inst getMaster] getName] _16]
    }
    remove_fills
    legalize [lmap inst $upsized {$inst getName}]
    remove_changed_wires $net_pins
    fill_and_route eco
}

write_db $::env(ECO_DB)
write_def $::env(ECO_DEF)

check_route eco
