# Synthesis script for the synthesis tool; the make include passes its settings by environment

set design $env(DESIGN)
set_thread_count $env(SYNTH_THREADS)

# Libraries
read_lef $env(TECH_LEF)
read_liberty -dont_use $env(DONT_USE_CELLS) $env(CELL_LIB)
read_liberty $env(SRAM_LIB)

# Sources
set file_list [open $env(RTL_LIST)]
set rtl_files [split [string trim [read $file_list]] "\n"]
close $file_list
foreach folder $env(RTL_INCLUDES) {
    read_rtl -include $folder
}
read_rtl -top $design -parameter PIXELS_PER_CYCLE=$env(PIXELS_PER_CYCLE) {*}$rtl_files

# Registers stay as written, one flop for each register bit of the text, in
# the polarity that the text gives, so the equivalence check and the sign-off
# structure check can pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Every cell keeps the top's instance name of its unit as the first part of
# its name (u_tx.*), so that placement can guide each unit to its strip. The
# units are still optimised across their borders and written flat.
set_keep_hierarchy -all -across

read_sdc -read_dir $env(SIGNOFF_SDC_DIR) $env(SDC_FILE)

synthesize
write_netlist -flat -paths $env(SYNTH_NETLIST)

# Reports
write_cell_counts -netlist $env(SYNTH_NETLIST) -top $design -macro_lib $env(SRAM_LIB) $env(REPORTS)/synth_counts.txt
report_design_area
report_wns
report_tns
report_checks -path_count 4 -group_path_count 1
