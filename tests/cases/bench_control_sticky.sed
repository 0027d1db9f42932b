# A sideband write of 0 to CONTROL bit 0 no longer clears it
s/psr_request <= req_wdata\[0\];/psr_request <= psr_request | req_wdata[0];/
