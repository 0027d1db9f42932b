include = "signoff/kalij_bridge.limits.toml"
design = "design.json"
patience = 3

[vars]
build = "build"

[files]
synth = "$build/kalij_bridge/synth/kalij_bridge.v"
def = "$build/kalij_bridge/final/kalij_bridge.def"
gds = "$build/kalij_bridge/final/kalij_bridge.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Hand-off views, committed from make handoff
[[rebuilt]]
committed = "views/kalij_bridge.lef"
built = "$build/kalij_bridge/handoff/kalij_bridge.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "$build/kalij_bridge/handoff/*.lib"

# The kit ships the SRAM's Liberty at the typical corner only, so the same
# view serves every role and the constraints derate it by 10%.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lib = { slow = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib", typical = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib", fast = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib" }

# The locked budgets cover the functional mode; the shift mode keeps the
# same port delays against the mean arrival, since only the locked limits
# may set a pin reference, and the scan ports get their own
[[timing.port]]
name = ["hdmi0_*", "hdmi1_*"]
modes = ["shift"]
input_ns = [0.0, 6.7]

[[timing.port]]
name = ["edp_*"]
modes = ["shift"]
output_ns = [0.0, 5.9]

[[timing.port]]
name = ["sb_*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["func", "shift"]
output_ns = [0.0, 10.0]

[[timing.macro_pin]]
name = ["*u_macro/addr0[*]", "*u_macro/addr1[*]", "*u_macro/wmask0[*]"]
reason = "the SRAM's 0.04 ns slew limit on address and mask pins is met by no cell of the kit; these pins are held to the constraints' 0.75 ns instead"

# Crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rx0_rst_n", "rx1_rst_n", "link_rst_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2", "u_rx0_reset.stage1", "u_rx0_reset.stage2", "u_rx1_reset.stage1", "u_rx1_reset.stage2", "u_link_reset.stage1", "u_link_reset.stage2"]
reason = "each reset pin asserts its own domain asynchronously and is released through that domain's two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.stage2", "u_link_reset.stage2", "u_rx0_reset.stage2", "u_rx1_reset.stage2"]
reason = "a domain's synchronized reset enters every other domain that shares a crossing with it through a two-flop far-reset synchronizer, used there as a synchronous clear"

[[crossing]]
scheme = "synchroniser"
from = ["u_link_fifo.u_fifo.rd_gray", "u_link_fifo.u_fifo.wr_gray", "u_rx0_fifo.u_fifo.rd_gray", "u_rx0_fifo.u_fifo.wr_gray", "u_rx1_fifo.u_fifo.rd_gray", "u_rx1_fifo.u_fifo.wr_gray", "u_rx0_cfg_fifo.rd_gray", "u_rx0_cfg_fifo.wr_gray", "u_rx1_cfg_fifo.rd_gray", "u_rx1_cfg_fifo.wr_gray"]
reason = "Gray-coded FIFO pointers, one bit changing per push or pop, into three-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_mode_sync.u_event.src_toggle", "u_msa_sync.u_event.src_toggle", "u_rx0_timing_sync.u_event.src_toggle", "u_rx1_timing_sync.u_event.src_toggle", "u_rx0_error_sync.src_toggle", "u_rx1_error_sync.src_toggle", "u_rx0_frame_sync.src_toggle", "u_rx1_frame_sync.src_toggle", "u_rx0_overflow_sync.src_toggle", "u_rx1_overflow_sync.src_toggle", "u_rx0_miss_sync.src_toggle", "u_rx1_miss_sync.src_toggle", "u_sdp_sync.src_toggle"]
reason = "event toggles into three-flop synchronizers with an edge detector"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx0.u_timing.measured", "u_rx1.u_timing.measured", "u_sequencer.rx_pixel_enable"]
reason = "levels that change at most once per frame or per state change: source present into the core, and each receive pixel-path enable into its receive clock"

[[crossing]]
scheme = "qualified"
from = ["u_rx0_timing_sync.src_held", "u_rx1_timing_sync.src_held", "u_msa_sync.src_held", "u_mode_sync.src_held"]
reason = "held buses, loaded with the source toggle and copied at the destination only on the synchronized event, three or more cycles after they settled"

[[crossing]]
scheme = "qualified"
from = ["u_link_fifo.u_fifo.storage", "u_rx0_fifo.u_fifo.storage", "u_rx1_fifo.u_fifo.storage", "u_rx0_cfg_fifo.storage", "u_rx1_cfg_fifo.storage"]
reason = "FIFO words, read only at entries that the synchronized write pointer shows as written"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

# The kit's SRAM model gives read data a delay after the falling edge and
# drives it unknown after the next rising edge; read without its delays, the
# capture register races that edge
[[mutants.keep]]
module = "sram_512x32"
reason = "wraps the kit's SRAM model, whose read timing needs its delays"

# Runs of the same testbench that the design description's list of twelve
# has no room for. They count for coverage and mutants, and make bench-gate
# runs them on the netlists.
[[extra_bench]]
top = "kalij_bridge_tb"
files = ["tb/tb_pkg.sv", "tb/hdmi_source.sv", "tb/edp_sink.sv", "tb/sideband_host.sv", "tb/kalij_bridge_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=gate_writes", "+test=gate_commit", "+test=relock", "+test=link_gate", "+test=island_gap", "+test=read_frame", "+test=read_settle", "+test=read_reset", "+test=large_phase_input1", "+test=lock_low_edge", "+test=fifo_high_fill"]

[[extra_bench]]
top = "kalij_bridge_tb"
files = ["tb/tb_pkg.sv", "tb/hdmi_source.sv", "tb/edp_sink.sv", "tb/sideband_host.sv", "tb/kalij_bridge_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=nominal_reset", "+test=nominal_stream", "+test=nominal_switch", "+test=nominal_resume", "+test=relock_never", "+test=relock_switch_fail", "+test=nominal_far_stream", "+test=nominal_far_long", "+test=reset_link_psr", "+test=train_long", "+test=tall_panel", "+test=lock_after_slew"]
