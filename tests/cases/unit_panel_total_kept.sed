# A committed nominal length leaves panel_v_total at the total that the last switch measured
s/if (nominal_loaded \&\& !load_v_total) begin/if (1'b0) begin/
