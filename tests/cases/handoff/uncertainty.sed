# A setup margin 2 ps above the project's
s/^set_clock_uncertainty -setup 32 /set_clock_uncertainty -setup 34 /
