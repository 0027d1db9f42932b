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

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"
