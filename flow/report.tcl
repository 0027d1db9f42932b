# Timing and size reports at the slow corner

# Worst endpoint of every path group
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end

# Worst setup path of each clock, and of resets and crossings
foreach group [concat [lmap clock [all_clocks] {get_name $clock}] {asynchronous {path delay}}] {
    puts "Report: worst setup path of $group"
    report_checks -path_delay max -group_path_count 1 -path_group $group -fields {slew cap fanout} -digits 3
}

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
