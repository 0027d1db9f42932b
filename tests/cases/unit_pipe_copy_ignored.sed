# The pipe takes the set during the configuration copy
s/assign load_settings = !hold_settings && (out_sof || !passing);/assign load_settings = out_sof || !passing;/
