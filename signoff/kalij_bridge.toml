include = "signoff/kalij_bridge.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/kalij_bridge/synth/kalij_bridge.v"
def = "build/kalij_bridge/place/kalij_bridge.def"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The kit ships the SRAM's Liberty at the typical corner only, so the same
# view serves every role and the constraints derate it by 10%.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lib = { slow = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib", typical = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib", fast = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib" }

# The locked budgets cover the functional mode; the shift mode keeps the
# same port delays, and the scan ports get their own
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

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"
