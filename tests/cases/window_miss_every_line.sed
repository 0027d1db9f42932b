# Takes every line start after a closed line as a miss, as if the line had never ended
s/^            early_start <= line_start \& line_checked \& ~ended;$/            early_start <= line_start \& line_checked;/
