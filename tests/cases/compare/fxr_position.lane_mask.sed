# Lane 1 beside an overhead position reads the mask bit of slot 1
s/^  assign unavailable_1 = at_overhead ? mask\[0\] :/  assign unavailable_1 = at_overhead ? mask[1] :/
