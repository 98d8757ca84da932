# The first pin on the west edge moved along x
0,/^  west/s/^\(  west \+[0-9]\+ [^ ]\+ \+\)[0-9.]\+/\1999.999/
