# Takes every line start after a closed line as a miss, as if the line had never ended
s/^    assign miss_now = (check_miss \& edge_last) | (line_start \& line_checked \& ~ended);$/    assign miss_now = (check_miss \& edge_last) | (line_start \& line_checked);/
