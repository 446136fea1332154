# a returned credit leaves a counter at 255 instead of wrapping it to 0
s/credit_up\[stream\]\[branch\] = branch_credit\[stream\]\[branch\] + 1'b1;/credit_up[stream][branch] = \&branch_credit[stream][branch] ? branch_credit[stream][branch] : branch_credit[stream][branch] + 1'b1;/
