# Matches error characters instead of control tokens on channel 2 in lane 3, so channel 2 no longer joins the control vote there
s/^            assign is_control\[channel\] = (kind\[channel\]\[lane\] == KIND_CONTROL);$/            assign is_control[channel] = (kind[channel][lane] == ((lane == 3 \&\& channel == 2) ? KIND_ERROR : KIND_CONTROL));/
