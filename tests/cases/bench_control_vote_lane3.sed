# Matches error characters instead of control tokens in lane 3, so a control period that starts in that lane leaves the earlier period open for one more character
s/^            assign is_control\[channel\] = (kind\[channel\]\[lane\] == KIND_CONTROL);$/            assign is_control[channel] = (kind[channel][lane] == ((lane == 3) ? KIND_ERROR : KIND_CONTROL));/
