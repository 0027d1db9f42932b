# Port budgets of the block at its pins, for the test top

# Clocks, ideal at the block's pins
create_clock -name rx0_clk -period 14.8976 [get_ports rx0_clk]
create_clock -name rx1_clk -period 14.8976 [get_ports rx1_clk]
create_clock -name link_clk -period 14.8148 [get_ports link_clk]
set_clock_uncertainty -setup 0.45 [get_clocks {rx0_clk rx1_clk link_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {rx0_clk rx1_clk link_clk}]
# The receive clocks' duty cycle of 45 to 55% moves the falling edge by
# 0.745 ns, which the falling-edge port registers see on top of the
# uncertainty, as in the block's own constraints.
foreach clock {rx0_clk rx1_clk} {
    set_clock_uncertainty -setup 1.195 -rise_from [get_clocks $clock] -fall_to [get_clocks $clock]
    set_clock_uncertainty -hold 0.795 -rise_from [get_clocks $clock] -fall_to [get_clocks $clock]
}

# The model gives its own insertion delay, which counts only with propagated clocks.
set_propagated_clock [all_clocks]

# On-chip variation on the model's delays
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05

# HDMI: valid 6.7 ns after the rising edge until the next rising edge
set_input_delay -clock rx0_clk -max 6.7 [get_ports hdmi0_*]
set_input_delay -clock rx0_clk -min 0.0 [get_ports hdmi0_*]
set_input_delay -clock rx1_clk -max 6.7 [get_ports hdmi1_*]
set_input_delay -clock rx1_clk -min 0.0 [get_ports hdmi1_*]

# eDP
set_output_delay -clock link_clk -max 5.9 [get_ports edp_lane*]
set_output_delay -clock link_clk -min 0.0 [get_ports edp_lane*]
set_load 0.020 [get_ports edp_lane*]
