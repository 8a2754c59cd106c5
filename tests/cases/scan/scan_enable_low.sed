# Tie the scan enable of the credit unit's busy flop low, so that it loads D while its chain shifts
/ \\u_credit\.busy\$_[A-Z_]* /,/;/ s/\.SE([^)]*)/.SE(1'b0)/
