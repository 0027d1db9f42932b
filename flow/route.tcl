# Routing: global route, antennas, decap and fill, detailed route

source $::env(FLOW_DIR)/corners.tcl
read_db $::env(CTS_DB)

set ::clock_tree_built 1
set ::scan_pins_free 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal met1-met4 -clock met3-met4
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set block [ord::get_db_block]

# Global route
# Lower layers keep less of their capacity for global routes than the upper
# ones, because pins and the rails crowd met1 and met2. That leaves detailed
# routing less to mend.
set_global_routing_layer_adjustment met1 0.6
set_global_routing_layer_adjustment met2 0.45
set_global_routing_layer_adjustment met3 0.2
set_global_routing_layer_adjustment met4 0.15
global_route -congestion_report_file $::env(REPORTS)/congestion.rpt

# Antennas
# Diodes go in on the global routes, with 30% of each ratio kept in hand for
# what detailed routing changes. The repair below then sees their load.
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
check_placement

# Repair on global routes
# Wires now follow their routes, which lengthens some beyond the slew limit,
# and the antenna diodes and repeaters add load. Extracted slews read up to
# a third over these estimates, so repair keeps 30% of each slew limit in
# hand. Hold cells added here are listed with those of the clock-tree stage.
estimate_parasitics -global_routing
global_route -start_incremental
unset_case_analysis [get_ports scan_mode]
repair_design -slew_margin 30 -cap_margin 10
set_case_analysis 0 [get_ports scan_mode]
repair_timing -setup -setup_margin 0.05
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
repair_timing -hold -hold_margin 0.1
set hold_list [open $::env(ROUTE_HOLD_BUFFERS) w]
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        puts $hold_list "[$inst getName] [[$inst getMaster] getName]"
    }
}
close $hold_list
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
puts "Report: timing on global routes"
source $::env(FLOW_DIR)/report.tcl

# Decap and fill
# Decap cells have no metal but the rails, so they go in ahead of detailed
# routing, where placed later they could break spacing to its wires. The
# free site on each side of a tie cell gets a plain fill cell first,
# because decap there would break the well rule npc.2 just as logic does.
set fill_master [[ord::get_db] findMaster sky130_fd_sc_hd__fill_1]
set site_width [$fill_master getWidth]
set ties [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} continue
    set inst
}]
set tie_rows [dict create]
foreach tie $ties {
    dict set tie_rows [lindex [$tie getLocation] 1] 1
}
set taken [dict create]
foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    if {[dict exists $tie_rows $y]} {
        for {set site $x} {$site < $x + [[$inst getMaster] getWidth]} {incr site $site_width} {
            dict set taken "$site $y" 1
        }
    }
}
set tie_fills 0
set row_spans [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
}
proc in_row {x y width} {
    foreach span [dict get $::row_spans $y] {
        if {$x >= [lindex $span 0] && $x + $width <= [lindex $span 1]} {
            return 1
        }
    }
    return 0
}
foreach tie $ties {
    lassign [$tie getLocation] x y
    foreach side [list [expr {$x - $site_width}] [expr {$x + [[$tie getMaster] getWidth]}]] {
        # A tie cell at a row end has only one side in the row.
        if {[dict exists $taken "$side $y"] || ![in_row $side $y $site_width]} {
            continue
        }
        set fill [odb::dbInst_create $block $fill_master "TIE_FILL_$tie_fills"]
        $fill setOrient [$tie getOrient]
        $fill setLocation $side $y
        $fill setPlacementStatus FIRM
        dict set taken "$side $y" 1
        incr tie_fills
    }
}
puts "Fill: $tie_fills fill cells beside tie cells"
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
filler_placement {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
    sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

# Detailed route
detailed_route -output_drc $::env(REPORTS)/route_drc.rpt -bridge_antennas -verbose 1

check_antennas -report_file $::env(REPORTS)/antennas.rpt

write_db $::env(ROUTE_DB)
write_def $::env(ROUTE_DEF)

# A route with violations left stops the flow, after the database is written.
set violations 0
set report [open $::env(REPORTS)/route_drc.rpt]
foreach line [split [read $report] "\n"] {
    if {[string match "violation type:*" $line]} {
        incr violations
    }
}
close $report
puts "Route: $violations router violations"
if {$violations} {
    error "$violations router violations, listed in $::env(REPORTS)/route_drc.rpt"
}
