# Kalij-Bridge scan shift mode

if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# Core clock
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.3 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# HDMI receive clocks
create_clock -name rx0_clk -period 40.0 [get_ports rx0_clk]
create_clock -name rx1_clk -period 40.0 [get_ports rx1_clk]
set_clock_uncertainty -setup 0.45 [get_clocks {rx0_clk rx1_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {rx0_clk rx1_clk}]
# The falling-edge port registers head the receive chains. The tester's
# clock is held to the same 45 to 55% duty cycle as the PHY's, so paths
# between the two edges carry 5% of the period, 2.0 ns, on top.
foreach clock {rx0_clk rx1_clk} {
    set_clock_uncertainty -setup 2.45 -rise_from [get_clocks $clock] -fall_to [get_clocks $clock]
    set_clock_uncertainty -setup 2.45 -fall_from [get_clocks $clock] -rise_to [get_clocks $clock]
    set_clock_uncertainty -hold 2.05 -rise_from [get_clocks $clock] -fall_to [get_clocks $clock]
    set_clock_uncertainty -hold 2.05 -fall_from [get_clocks $clock] -rise_to [get_clocks $clock]
}

# Link clock
create_clock -name link_clk -period 40.0 [get_ports link_clk]
set_clock_uncertainty -setup 0.45 [get_clocks link_clk]
set_clock_uncertainty -hold 0.05 [get_clocks link_clk]

if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has a typical view only, so its delays get twice the cells' derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# Test pins
# Shift mode forces every clock gate open and makes the reset synchronizers
# pass their pins straight through, so resets held inactive stay inactive.
set_case_analysis 1 [get_ports scan_mode]
# Every scan flop loads its scan data pin.
set_case_analysis 1 [get_ports scan_en]

# Port drive and load
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

set core_reference [at_mean_arrival core_clk]
set rx0_reference [at_mean_arrival rx0_clk]
set rx1_reference [at_mean_arrival rx1_clk]
set link_reference [at_mean_arrival link_clk]

# Scan chains
# Each chain shifts on the clock of its domain. The tester gets a quarter of
# the shift period on each side of the block.
set_input_delay {*}$rx0_reference -max 10.0 [get_ports {scan_in[0] scan_in[1]}]
set_input_delay {*}$rx0_reference -min 0.0 [get_ports {scan_in[0] scan_in[1]}]
set_output_delay {*}$rx0_reference -max 10.0 [get_ports {scan_out[0] scan_out[1]}]
set_output_delay {*}$rx0_reference -min 0.0 [get_ports {scan_out[0] scan_out[1]}]

set_input_delay {*}$rx1_reference -max 10.0 [get_ports {scan_in[2] scan_in[3]}]
set_input_delay {*}$rx1_reference -min 0.0 [get_ports {scan_in[2] scan_in[3]}]
set_output_delay {*}$rx1_reference -max 10.0 [get_ports {scan_out[2] scan_out[3]}]
set_output_delay {*}$rx1_reference -min 0.0 [get_ports {scan_out[2] scan_out[3]}]

set_input_delay {*}$link_reference -max 10.0 [get_ports {scan_in[4] scan_in[5]}]
set_input_delay {*}$link_reference -min 0.0 [get_ports {scan_in[4] scan_in[5]}]
set_output_delay {*}$link_reference -max 10.0 [get_ports {scan_out[4] scan_out[5]}]
set_output_delay {*}$link_reference -min 0.0 [get_ports {scan_out[4] scan_out[5]}]

set core_scan_in [get_ports {scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_out [get_ports {scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core_reference -max 10.0 $core_scan_in
set_input_delay {*}$core_reference -min 0.0 $core_scan_in
set_output_delay {*}$core_reference -max 10.0 $core_scan_out
set_output_delay {*}$core_reference -min 0.0 $core_scan_out

# Functional ports keep their mission budgets, so their hold checks stay.
# In shift mode every budget counts from the mean arrival, HDMI and eDP too,
# because the pin reference is set for the functional mode only.

# HDMI 0
set_input_delay {*}$rx0_reference -max 6.7 [get_ports hdmi0_*]
set_input_delay {*}$rx0_reference -min 0.0 [get_ports hdmi0_*]

# HDMI 1
set_input_delay {*}$rx1_reference -max 6.7 [get_ports hdmi1_*]
set_input_delay {*}$rx1_reference -min 0.0 [get_ports hdmi1_*]

# eDP
set_output_delay {*}$link_reference -max 5.9 [get_ports edp_*]
set_output_delay {*}$link_reference -min 0.0 [get_ports edp_*]

# Sideband
set sideband_inputs [get_ports {sb_valid sb_write sb_addr[*] sb_wdata[*]}]
set sideband_outputs [get_ports {sb_ready sb_rvalid sb_rdata[*] sb_irq}]
set_input_delay {*}$core_reference -max 5.0 $sideband_inputs
set_input_delay {*}$core_reference -min 0.0 $sideband_inputs
set_output_delay {*}$core_reference -max 5.0 $sideband_outputs
set_output_delay {*}$core_reference -min 0.0 $sideband_outputs

# Reset pins
# In shift mode a reset pin reaches every flop of its domain through the
# bypass and is held inactive while the chains shift. It is bounded to one
# shift period and has no hold check.
set_max_delay -ignore_clock_latency 40.0 -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
# Same as core_rst_n, in the rx0_clk domain.
set_max_delay -ignore_clock_latency 40.0 -from [get_ports rx0_rst_n]
set_false_path -hold -from [get_ports rx0_rst_n]
# Same as core_rst_n, in the rx1_clk domain.
set_max_delay -ignore_clock_latency 40.0 -from [get_ports rx1_rst_n]
set_false_path -hold -from [get_ports rx1_rst_n]
# Same as core_rst_n, in the link_clk domain.
set_max_delay -ignore_clock_latency 40.0 -from [get_ports link_rst_n]
set_false_path -hold -from [get_ports link_rst_n]

# Crossings between rx0_clk and core_clk
# The chains never cross a domain. The functional crossings stay bounded to
# the shift period, as in mission mode, and have no hold check.
set_max_delay -ignore_clock_latency 40.0 -from [get_clocks rx0_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks rx0_clk] -to [get_clocks core_clk]
# Crossings back to rx0_clk, bounded and released from hold as above.
set_max_delay -ignore_clock_latency 40.0 -from [get_clocks core_clk] -to [get_clocks rx0_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx0_clk]

# Crossings between rx1_clk and core_clk
# The same crossings as for rx0_clk, from the second receive path.
set_max_delay -ignore_clock_latency 40.0 -from [get_clocks rx1_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks rx1_clk] -to [get_clocks core_clk]
# The same crossings as for rx0_clk, back to the second receive path.
set_max_delay -ignore_clock_latency 40.0 -from [get_clocks core_clk] -to [get_clocks rx1_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx1_clk]

# Crossings between core_clk and link_clk
# Link pixel FIFO and link controls, bounded to the shift period.
set_max_delay -ignore_clock_latency 40.0 -from [get_clocks core_clk] -to [get_clocks link_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks link_clk]
# Crossings back to core_clk, bounded and released from hold as above.
set_max_delay -ignore_clock_latency 40.0 -from [get_clocks link_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks core_clk]

# Slew limit
# The SRAM's address and mask pins carry a limit of 0.04 ns in its Liberty,
# which no cell meets and where its tables stop. Every pin, these included,
# is held to 0.75 ns at the slow corner.
set_max_transition 0.75 [current_design]
