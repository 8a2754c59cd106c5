# Tie the scan input of the credit unit's first-lane flop low, so that its chain breaks there
/ \\u_credit\.first_lane\[0\]\$_[A-Z_]* /,/;/ s/\.SI([^)]*)/.SI(1'b0)/
