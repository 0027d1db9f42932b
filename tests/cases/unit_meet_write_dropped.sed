# A sideband write to a shadowed register is lost when input 0 writes one
# in the same cycle
s/assign pending_load = sideband_shadow_write && (|sideband_hit);/assign pending_load = sideband_shadow_write \&\& (|sideband_hit) \&\& !input0_push;/
