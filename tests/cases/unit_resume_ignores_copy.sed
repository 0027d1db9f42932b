# Link resume ends at a panel frame start while a copy runs or waits, so a restart from that copy lands in normal
s/^                            if (panel_frame_start \&\& !copy_busy$/                            if (panel_frame_start/
