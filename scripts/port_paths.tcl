# Worst setup and hold paths through the HDMI inputs and the eDP outputs, in
# one mode at one corner, on the final layout with its extracted parasitics

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_LEF)
read_liberty $::env(PORT_CELL_LIB)
read_liberty $::env(SRAM_LIB)
read_def $::env(FINAL_DEF)
read_spef $::env(PORT_SPEF)

set ::clock_tree_built 1
read_sdc $::env(PORT_SDC)
set_propagated_clock [all_clocks]

foreach {label ports} {
    rx0 hdmi0_*
    rx1 hdmi1_*
} {
    foreach delay {max min} {
        puts "Ports: $label $delay"
        report_checks -path_delay $delay -from [get_ports $ports] -group_path_count 1 -fields {slew cap fanout} -digits 3
        set falling [get_pins -quiet u_${label}*port_fall*/Q]
        if {[llength $falling]} {
            puts "Ports: $label $delay, from the falling-edge port registers"
            report_checks -path_delay $delay -through $falling -group_path_count 1 -digits 3
        }
    }
}
foreach delay {max min} {
    puts "Ports: edp $delay"
    report_checks -path_delay $delay -to [get_ports edp_*] -group_path_count 1 -fields {slew cap fanout} -digits 3
}
