kind = "block"
kit = "sky130hd"
cells = 126000

[[corner]]
name = "ss_100C_1v60"
role = "slow"
rc = "max"

[[corner]]
name = "tt_025C_1v80"
role = "typical"
rc = "nom"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"
rc = "min"

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
mode = "func"
corner = "ss_100C_1v60"
macro_mw = { "sky130_sram_2kbyte_1rw1r_32x512_8" = 5.0 }

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["rx0_clk", "rx1_clk"]
modes = ["func"]
period_ns = 14.8976
uncertainty_ns = [0.05, 0.45]

[[timing.clock]]
name = ["link_clk"]
modes = ["func"]
period_ns = 14.8148
uncertainty_ns = [0.05, 0.45]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["rx0_clk", "rx1_clk", "link_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.45]

[[timing.port]]
name = ["hdmi0_*", "hdmi1_*"]
modes = ["func"]
input_ns = [0.0, 6.7]
against = "pin"

[[timing.port]]
name = ["edp_*"]
modes = ["func"]
output_ns = [0.0, 5.9]
against = "pin"

[[timing.port]]
name = ["sb_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[goal]]
figure = "bench_mpixels_per_s"
min = 268.5

[[goal]]
figure = "die_area_um2"
max = 8600000
