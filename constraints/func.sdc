# Kalij-Bridge functional mode

if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# Core clock
create_clock -name core_clk -period 10.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.3 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# HDMI receive clocks
create_clock -name rx0_clk -period 14.8976 [get_ports rx0_clk]
create_clock -name rx1_clk -period 14.8976 [get_ports rx1_clk]
set_clock_uncertainty -setup 0.45 [get_clocks {rx0_clk rx1_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {rx0_clk rx1_clk}]
# The PHY gives a duty cycle of 45 to 55%, so the falling edge may come
# 0.745 ns (5% of the period) either side of its ideal place. Every path
# between a rising and a falling edge of one receive clock carries that on
# top of its uncertainty, for setup and for hold.
foreach clock {rx0_clk rx1_clk} {
    set_clock_uncertainty -setup 1.195 -rise_from [get_clocks $clock] -fall_to [get_clocks $clock]
    set_clock_uncertainty -setup 1.195 -fall_from [get_clocks $clock] -rise_to [get_clocks $clock]
    set_clock_uncertainty -hold 0.795 -rise_from [get_clocks $clock] -fall_to [get_clocks $clock]
    set_clock_uncertainty -hold 0.795 -fall_from [get_clocks $clock] -rise_to [get_clocks $clock]
}

# Link clock
create_clock -name link_clk -period 14.8148 [get_ports link_clk]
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
# Mission mode keeps scan off, so the clock gates follow their enables and
# the reset synchronizers stay in the reset path.
set_case_analysis 0 [get_ports scan_mode]
# The scan flops load their functional data. Layout sets scan_pins_free and
# leaves scan_en and scan_in free, so that repair buffers them too.
if {![info exists ::scan_pins_free] || !$::scan_pins_free} {
    # Scan enable off in mission mode.
    set_case_analysis 0 [get_ports scan_en]
}

# Port drive and load
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# HDMI 0
# The PHYs launch and capture against the clock at our pin, so the HDMI and
# eDP budgets count from the clock pin, and our own tree's insertion comes
# out of them. The port registers capture on the falling edge.
set_input_delay -clock rx0_clk -max 6.7 [get_ports hdmi0_*]
set_input_delay -clock rx0_clk -min 0.0 [get_ports hdmi0_*]

# HDMI 1
set_input_delay -clock rx1_clk -max 6.7 [get_ports hdmi1_*]
set_input_delay -clock rx1_clk -min 0.0 [get_ports hdmi1_*]

# eDP
set_output_delay -clock link_clk -max 5.9 [get_ports edp_*]
set_output_delay -clock link_clk -min 0.0 [get_ports edp_*]

# Sideband
# The chip balances its own core_clk tree with ours, so the sideband counts
# from the mean clock arrival at the port registers.
set core_reference [at_mean_arrival core_clk]
set sideband_inputs [get_ports {sb_valid sb_write sb_addr[*] sb_wdata[*]}]
set sideband_outputs [get_ports {sb_ready sb_rvalid sb_rdata[*] sb_irq}]
set_input_delay {*}$core_reference -max 5.0 $sideband_inputs
set_input_delay {*}$core_reference -min 0.0 $sideband_inputs
set_output_delay {*}$core_reference -max 5.0 $sideband_outputs
set_output_delay {*}$core_reference -min 0.0 $sideband_outputs

# Scan ports
if {![info exists ::scan_pins_free] || !$::scan_pins_free} {
    # The chip holds the chain inputs low in mission mode.
    set_case_analysis 0 [get_ports {scan_in[*]}]
}
# A chain output follows its chain's last flop, which mission mode never
# reads there. It keeps its shift budget, on its chain's clock, untimed.
set rx0_reference [at_mean_arrival rx0_clk]
set rx1_reference [at_mean_arrival rx1_clk]
set link_reference [at_mean_arrival link_clk]
set_output_delay {*}$rx0_reference -max 10.0 [get_ports {scan_out[0] scan_out[1]}]
set_output_delay {*}$rx0_reference -min 0.0 [get_ports {scan_out[0] scan_out[1]}]
set_output_delay {*}$rx1_reference -max 10.0 [get_ports {scan_out[2] scan_out[3]}]
set_output_delay {*}$rx1_reference -min 0.0 [get_ports {scan_out[2] scan_out[3]}]
set_output_delay {*}$link_reference -max 10.0 [get_ports {scan_out[4] scan_out[5]}]
set_output_delay {*}$link_reference -min 0.0 [get_ports {scan_out[4] scan_out[5]}]
set core_scan_out [get_ports {scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_output_delay {*}$core_reference -max 10.0 $core_scan_out
set_output_delay {*}$core_reference -min 0.0 $core_scan_out
set_false_path -to [get_ports {scan_out[*]}]

# Reset pins
# A reset pin asserts asynchronously and is released through a synchronizer
# of its own domain. It is bounded to one period of that clock, and its
# release is checked by the synchronizer, so it has no hold check.
set_max_delay -ignore_clock_latency 10.0 -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
# Same as core_rst_n, in the rx0_clk domain.
set_max_delay -ignore_clock_latency 14.8976 -from [get_ports rx0_rst_n]
set_false_path -hold -from [get_ports rx0_rst_n]
# Same as core_rst_n, in the rx1_clk domain.
set_max_delay -ignore_clock_latency 14.8976 -from [get_ports rx1_rst_n]
set_false_path -hold -from [get_ports rx1_rst_n]
# Same as core_rst_n, in the link_clk domain.
set_max_delay -ignore_clock_latency 14.8148 -from [get_ports link_rst_n]
set_false_path -hold -from [get_ports link_rst_n]

# Crossings between rx0_clk and core_clk
# Pixel and configuration FIFOs, pulse and bus synchronizers. Every bit lands
# in a synchronizer or in a word that a synchronized event qualifies, so the
# path is bounded to the shorter period, and hold is not checked.
set_max_delay -ignore_clock_latency 10.0 -from [get_clocks rx0_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks rx0_clk] -to [get_clocks core_clk]
# FIFO pointers, resets and the pixel enable coming back to rx0_clk, bounded
# and released from hold as above.
set_max_delay -ignore_clock_latency 10.0 -from [get_clocks core_clk] -to [get_clocks rx0_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx0_clk]

# Crossings between rx1_clk and core_clk
# The same crossings as for rx0_clk, from the second receive path.
set_max_delay -ignore_clock_latency 10.0 -from [get_clocks rx1_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks rx1_clk] -to [get_clocks core_clk]
# The same crossings as for rx0_clk, back to the second receive path.
set_max_delay -ignore_clock_latency 10.0 -from [get_clocks core_clk] -to [get_clocks rx1_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx1_clk]

# Crossings between core_clk and link_clk
# Link pixel FIFO, link mode and stream attributes toward the transmitter,
# all through synchronizers or held words, bounded to the shorter period.
set_max_delay -ignore_clock_latency 10.0 -from [get_clocks core_clk] -to [get_clocks link_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks link_clk]
# FIFO pointers, the link reset and the SDP event back to core_clk, bounded
# and released from hold as above.
set_max_delay -ignore_clock_latency 10.0 -from [get_clocks link_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks core_clk]

# Slew limit
# The SRAM's address and mask pins carry a limit of 0.04 ns in its Liberty,
# which no cell meets and where its tables stop. Layout reads a copy without
# it, and every pin, these included, is held to 0.75 ns at the slow corner.
set_max_transition 0.75 [current_design]
