# Drops the guard-band vote of lane 1, so a guard band's second character in that lane counts as a character of the period it opened
s/^        assign guard_vote\[lane\] = ~control_vote\[lane\] & /        assign guard_vote[lane] = ((lane == 1) ? control_vote[lane] : ~control_vote[lane]) \& /
