# the increment of one branch counter (stream 5, branch 2) loses bit 5, as sign-off's port mutant 29 did in the
# local input: a returned credit that should raise that counter to 32 or more leaves it 32 lower
s/credit_up\[stream\]\[branch\] = branch_credit\[stream\]\[branch\] + 1'b1;/credit_up[stream][branch] = (branch_credit[stream][branch] + 1'b1) \& ~((stream == 5 \&\& branch == 2) ? 8'h20 : 8'h00);/
