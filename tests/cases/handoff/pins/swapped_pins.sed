# The first two pins on the east edge trade places
/^  east \+1 /{N;s/ \([^ \n]\+\)\n\(.*\) \([^ \n]\+\)$/ \3\n\2 \1/}
