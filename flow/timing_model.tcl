# Liberty timing model of the routed block, one mode and one corner
# Each view is written in a session of its own. With several corners loaded,
# the fast view would get the slow corner's clock-to-output delays.

foreach name {FINAL_DB VIEW_MODE VIEW_SDC VIEW_CELL_LIB VIEW_SPEF VIEW_LIBRARY VIEW_LIB} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "timing_model: $name is not set"
    }
}

read_liberty $::env(VIEW_CELL_LIB)
read_liberty $::env(SRAM_LIB)
read_db $::env(FINAL_DB)

# Constraints
# The constraints drive every input through a buf_4, clocks included. On a
# clock port that driver's delay would count into every arc of the model, and
# the chip times its own clock driver, so the clock ports are left undriven
# here. The data ports keep theirs, which gives their nets a real slew.
rename set_driving_cell constraints_set_driving_cell
proc set_driving_cell {args} {
    if {[llength [all_clocks]] == 0} {
        error "timing_model: set_driving_cell comes before the clocks in $::env(VIEW_SDC)"
    }
    set data_inputs [lmap port [all_inputs -no_clocks] {get_full_name $port}]
    set ports {}
    foreach port [lindex $args end] {
        if {[get_full_name $port] in $data_inputs} {
            lappend ports $port
        }
    }
    puts "timing_model: driving cell on [llength $ports] of [llength [lindex $args end]] ports"
    constraints_set_driving_cell {*}[lrange $args 0 end-1] $ports
}

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
rename set_driving_cell {}
rename constraints_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

read_spef $::env(VIEW_SPEF)

# Model
write_timing_model -library_name $::env(VIEW_LIBRARY) -cell_name $::env(DESIGN) $::env(VIEW_LIB)
