# Power of one window of the workload run at the slow corner

foreach name {DESIGN CELL_LIB SRAM_LIB SDC_FILE POWER_NETLIST POWER_SPEF VCD VCD_SCOPE STOPPED_CLOCKS REPORTS} {
    if {![info exists ::env($name)]} {
        error "idle_power: $name is not set"
    }
}
file mkdir $::env(REPORTS)

read_liberty $::env(CELL_LIB)
read_liberty $::env(SRAM_LIB)
read_verilog $::env(POWER_NETLIST)
link_design $::env(DESIGN)

# Stopped clocks
# Power takes every pin of a clock tree at the clock's own rate, whatever the
# dump says, so a clock that stood still in the window is cut at its port.
# This comes before the constraints, because a change of the timing graph
# after them crashes the power analysis.
foreach clock $::env(STOPPED_CLOCKS) {
    set loads [get_pins -of_objects [get_nets $clock] -filter "direction == input"]
    set_disable_timing [get_cells -of_objects $loads]
    puts "stopped $clock, cut at [llength $loads] pins"
}

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(POWER_SPEF)

read_vcd -scope $::env(VCD_SCOPE) $::env(VCD)
sta::redirect_file_begin $::env(REPORTS)/annotation.txt
report_activity_annotation
sta::redirect_file_end

puts "macros [llength [get_cells -filter {ref_name == sky130_sram_2kbyte_1rw1r_32x512_8}]]"
report_power -digits 6 > $::env(REPORTS)/power.txt
