# Starts a packet only on a character that is TERC4 on all three channels, so an island whose first packet character is not loses that packet uncounted
s/^        assign start_candidate\[lane\] = island_valid\[lane\] & ~island_guard\[lane\] & ~island_data\[12\*lane + 3\];$/        assign start_candidate[lane] = island_valid[lane] \& island_ok[lane] \& ~island_data[12*lane + 3];/
