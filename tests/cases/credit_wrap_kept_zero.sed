# the change of sign-off's port mutant 2: the flag of a counter that takes a returned credit without a pick reads 0,
# so the stream loses a cycle of eligibility
s/nonzero_kept\[stream\]\[branch\] = ~&branch_credit\[stream\]\[branch\];/nonzero_kept[stream][branch] = 1'b0;/
