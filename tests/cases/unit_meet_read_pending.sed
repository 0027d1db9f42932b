# A read of a shadowed register returns the sideband's pending value
s/                        read_data = shadow_value\[r\];/                        read_data = sideband_changed[r] ? sideband_pending[r] : shadow_value[r];/
