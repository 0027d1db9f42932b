# Final views: database, DEF, netlist, and parasitics at both corners

source $::env(FLOW_DIR)/corners.tcl
read_db $::env(ECO_DB)

set ::clock_tree_built 1
set ::scan_pins_free 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Routing completeness
# Every signal net with a driver and a load must have wires.
set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
        continue
    }
    set terms [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$terms >= 2 && [$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
puts "Route: [llength $unrouted] unrouted nets"
if {[llength $unrouted]} {
    error "unrouted nets: [lrange $unrouted 0 9]"
}

# Views
# The database and the DEF are written before extraction, which drops the
# router's patches.
write_db $::env(FINAL_DB)
write_def $::env(FINAL_DEF)
set physical_cells {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {__(fill|decap|tapvpwrvgnd)_} $master] && $master ni $physical_cells} {
        lappend physical_cells $master
    }
}
write_verilog -remove_cells $physical_cells $::env(FINAL)/$::env(DESIGN).v

# Parasitics
# The kit's extraction rules at their maximum and minimum give the slow and
# the fast corner.
extract_parasitics -ext_model_file $::env(RC_MAX)
write_spef $::env(FINAL)/$::env(DESIGN)_slow.spef
extract_parasitics -ext_model_file $::env(RC_MIN)
write_spef $::env(FINAL)/$::env(DESIGN)_fast.spef
read_spef -corner slow $::env(FINAL)/$::env(DESIGN)_slow.spef
read_spef -corner fast $::env(FINAL)/$::env(DESIGN)_fast.spef

# Reports
source $::env(FLOW_DIR)/report.tcl

# Electrical misses with scan_mode free, as sign-off checks its nets
unset_case_analysis [get_ports scan_mode]
puts "Report: slew, capacitance and fanout misses with scan_mode free"
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
set_case_analysis 0 [get_ports scan_mode]
report_wire_length -summary -detailed_route
