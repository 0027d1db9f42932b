# The within-line test holds only while the wide range is selected, so the lock count clears once the link streams
s/within_line <= (\$signed(error) < \$signed({12'b0, h_total_slots}))/within_line <= wide \&\& ($signed(error) < $signed({12'b0, h_total_slots}))/
