# Worst paths into, out of and through the cells that the functional change
# added, at the slow and the fast corner of one mode, on the final layout

source $::env(FLOW_DIR)/corners.tcl
read_db $::env(FINAL_DB)
read_spef -corner slow $::env(SPEF_SLOW)
read_spef -corner fast $::env(SPEF_FAST)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

set added {}
set listing [open $::env(ADDED_CELLS)]
foreach line [split [read $listing] "\n"] {
    if {[llength $line] == 2} {
        lappend added [lindex $line 0]
    }
}
close $listing
if {![llength $added]} {
    error "change paths: no cells listed in $::env(ADDED_CELLS)"
}

proc worst {kind corner args} {
    set paths [find_timing_paths -path_delay [expr {$kind eq "setup" ? "max" : "min"}] -corner $corner {*}$args]
    if {![llength $paths]} {
        return "-"
    }
    format %.3f [get_property [lindex $paths 0] slack]
}

foreach cell $added {
    set inputs {}
    foreach pin [get_pins -of_objects [get_cells $cell] -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] ne "CLK"} {
            lappend inputs $pin
        }
    }
    set outputs [get_pins -of_objects [get_cells $cell] -filter "direction == output"]
    foreach corner {slow fast} {
        set line "Change path: $::env(MODE) $corner $cell"
        foreach kind {setup hold} {
            append line " $kind in [worst $kind $corner -to $inputs] out [worst $kind $corner -through $outputs]"
        }
        puts $line
    }
}
foreach cell $added {
    report_checks -path_delay max -corner slow -through [get_pins -of_objects [get_cells $cell] -filter "direction == output"] \
        -format full_clock_expanded -digits 3
    report_checks -path_delay min -corner fast -through [get_pins -of_objects [get_cells $cell] -filter "direction == output"] \
        -format full_clock_expanded -digits 3
}
