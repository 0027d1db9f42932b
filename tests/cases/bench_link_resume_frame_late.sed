# Link resume without a frame start of the shown input waits for its fifth panel frame start instead of its fourth
s/|| (frame_count >= 8'd3));$/|| (frame_count >= 8'd4));/
