# Inverts the decode stop of the receive paths, so while a pixel path is off channels 1 and 2 are decoded only in every other clock without a control token
s/^            in_video <= ~control_seen \& (in_video | ((quiet_count == QUIET_GROUPS) \& (|video_de)));$/            in_video <= ~(~control_seen \& (in_video | ((quiet_count == QUIET_GROUPS) \& (|video_de))));/
