# An option that the timer does not know
s/^set_load 10 /set_load -rise_only 10 /
