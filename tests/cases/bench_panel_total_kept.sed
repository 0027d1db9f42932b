# A committed nominal length does not end the measured total line count, so panel_v_total follows PANEL_V only until the first switch
s/if (nominal_loaded && !load_v_total) begin/if (1'b0) begin/
