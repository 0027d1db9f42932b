# The narrow window's lower bound is its centre, so a slow panel cannot be sped up
s/window_low <= {2'b0, centre} - {10'b0, half_width};/window_low <= {2'b0, centre};/
