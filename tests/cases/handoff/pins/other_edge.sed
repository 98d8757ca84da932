# The first pin on the west edge moved to the south edge
0,/^  west /s/^  west  /  south /
