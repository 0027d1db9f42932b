"""Reference model of the Kalij-Bridge datapath."""
