# A read of a shadowed register returns 0 while the copy runs
s/                        read_data = shadow_value\[r\];/                        read_data = copying ? 32'h0 : shadow_value[r];/
