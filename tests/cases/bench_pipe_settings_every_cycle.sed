# The matrix and the dither take the active set in every cycle, as release 1.4 did
s/^    assign load_settings = !hold_settings && (out_sof || !passing);$/    assign load_settings = 1'b1;/
