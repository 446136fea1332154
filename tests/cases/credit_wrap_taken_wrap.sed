# the change of sign-off's port mutant 18: after a pick, the flag of a counter that takes a returned credit ignores
# the wrap from 255 to 0
s/nonzero_taken\[stream\]\[branch\] = branch_credit\[stream\]\[branch\] != '0 && ~&branch_credit\[stream\]\[branch\];/nonzero_taken[stream][branch] = branch_credit[stream][branch] != '0 \&\& 1'b1;/
