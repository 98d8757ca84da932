# Two lanes from an overhead position skip slot 1
s/^      slot_after_2  = 5'd1;$/      slot_after_2  = 5'd2;/
