# The lanes of the transmitter reset to all ones instead of zero
s/^            lane_data <= '0;$/            lane_data <= '1;/
