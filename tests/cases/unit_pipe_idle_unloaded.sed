# The pipe takes the set only at a sof, not while nothing is passed
s/assign load_settings = !hold_settings && (out_sof || !passing);/assign load_settings = !hold_settings \&\& out_sof;/
