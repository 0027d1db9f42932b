# The within-line test of the lock count accepts an error of 32 lines
s/(\$signed(error) < \$signed({12'b0, h_total_slots}))/($signed(error) < $signed({7'b0, h_total_slots, 5'b0}))/
s/(\$signed(error) > -\$signed({12'b0, h_total_slots}))/($signed(error) > -$signed({7'b0, h_total_slots, 5'b0}))/
