# Steps of a change on the routed layout, shared by the repair and the
# functional change

# Parasitics
# The kit's extraction rules at their maximum and minimum give the slow and
# the fast corner.
proc extract_corners {folder} {
    extract_parasitics -ext_model_file $::env(RC_MAX)
    write_spef $folder/slow.spef
    extract_parasitics -ext_model_file $::env(RC_MIN)
    write_spef $folder/fast.spef
    read_spef -corner slow $folder/slow.spef
    read_spef -corner fast $folder/fast.spef
}

# Fill and decap
set fill_masters {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
    sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

proc remove_fills {} {
    set fills 0
    foreach inst [$::block getInsts] {
        if {[$inst getSourceType] eq "DIST" && [[$inst getMaster] getName] in $::fill_masters} {
            odb::dbInst_destroy $inst
            incr fills
        }
    }
    return $fills
}

# Pins of each net
# Each net's cells, pins, masters and places, so that only what a change
# touched is routed again.
proc pin_places {net} {
    set places {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend places [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
            [$inst getLocation] [$inst getOrient]]
    }
    lsort $places
}

proc all_pin_places {} {
    set net_pins [dict create]
    foreach net [$::block getNets] {
        if {![$net isSpecial]} {
            dict set net_pins [$net getName] [pin_places $net]
        }
    }
    return $net_pins
}

# Legalization of the new and resized cells
# Every other cell is locked for the legalizer and released after it, so
# that none of the routed cells moves.
proc legalize {names} {
    set moving [dict create]
    foreach name $names {
        dict set moving $name 1
    }
    set statuses [dict create]
    foreach inst [$::block getInsts] {
        if {![dict exists $moving [$inst getName]]} {
            dict set statuses [$inst getName] [$inst getPlacementStatus]
            $inst setPlacementStatus LOCKED
        }
    }
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    detailed_placement
    dict for {name status} $statuses {
        [$::block findInst $name] setPlacementStatus $status
    }
    check_placement -verbose
}

# Wires of the changed nets
# A net whose pins changed, or whose cells moved or changed master, loses its
# wires and is routed again. New nets have none yet.
proc remove_changed_wires {net_pins} {
    set rerouted 0
    foreach net [$::block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} {
            continue
        }
        if {![dict exists $net_pins [$net getName]] || [dict get $net_pins [$net getName]] ne [pin_places $net]} {
            odb::dbWire_destroy [$net getWire]
            incr rerouted
        }
    }
    puts "ECO: wires of $rerouted nets removed for routing again"
    global_route -end_incremental
}

# Decap, fill and detailed route
proc fill_and_route {stage} {
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
    filler_placement $::fill_masters
    global_connect
    check_placement
    detailed_route -output_drc $::env(REPORTS)/${stage}_drc.rpt -bridge_antennas -verbose 1
    check_antennas -report_file $::env(REPORTS)/${stage}_antennas.rpt
}

# Router violations
# A route with violations left stops the flow, after the database is
# written.
proc check_route {stage} {
    set violations 0
    set report [open $::env(REPORTS)/${stage}_drc.rpt]
    foreach line [split [read $report] "\n"] {
        if {[string match "violation type:*" $line]} {
            incr violations
        }
    }
    close $report
    puts "ECO: $violations router violations"
    if {$violations} {
        error "$violations router violations, listed in $::env(REPORTS)/${stage}_drc.rpt"
    }
}
