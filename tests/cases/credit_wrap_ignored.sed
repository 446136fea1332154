# the flag of a counter that takes a returned credit ignores the wrap from 255 to 0, so the stream stays ready
s/nonzero_kept\[stream\]\[branch\] = ~&branch_credit\[stream\]\[branch\];/nonzero_kept[stream][branch] = 1'b1;/
