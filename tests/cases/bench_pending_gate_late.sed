# Opens the sideband pending gate of config_regs a cycle late, from a registered copy of its load condition
s/^    assign pending_load = sideband_shadow_write \&\& (|sideband_hit);$/    always_ff @(posedge clk) pending_load <= sideband_shadow_write \&\& (|sideband_hit);/
