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

# Budget lines
# Each clock is traced from its port through buffers, inverters and delay
# cells, and through the clock gates. A cell gets its clock, and the first
# root gate on its way, so the tree below a closed root gate is told apart.
# The power of every instance goes out with that tag for the budget table.
proc tree_cell {cell} {
    regexp {__(clk)?(buf|inv|bufbuf|clkdlybuf|dlygate|dlymetal)} [get_property $cell ref_name]
}

if {[info exists ::env(BUDGET_REPORT)] && $::env(BUDGET_REPORT) ne ""} {
    set tags [dict create]
    foreach port {core_clk rx0_clk rx1_clk link_clk} {
        set todo [list [list [get_nets $port] ""]]
        while {[llength $todo]} {
            lassign [lindex $todo 0] net root
            set todo [lrange $todo 1 end]
            foreach pin [get_pins -of_objects $net -filter "direction == input"] {
                set cell [get_cells -of_objects $pin]
                set name [get_full_name $cell]
                if {[dict exists $tags $name]} continue
                set gate [string match *sdlclkp* [get_property $cell ref_name]]
                if {![tree_cell $cell] && !$gate} continue
                set below $root
                if {$gate && $root eq "" && [llength [get_cells -quiet [lindex [split $name .] 0].enable_q*]] > 0} {
                    set below [lindex [split $name .] 0]
                }
                dict set tags $name [list $port $root]
                foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                    lappend todo [list [get_nets -of_objects $output] $below]
                }
            }
        }
    }
    set file [open $::env(BUDGET_REPORT) w]
    dict for {name tag} $tags {
        puts $file "tree $name [lindex $tag 0] [expr {[lindex $tag 1] eq "" ? "-" : [lindex $tag 1]}]"
    }
    close $file
    report_power -instances [get_cells *] -digits 6 >> $::env(BUDGET_REPORT)
}
