# Feed an unknown into the D pin of the flop behind xb_req_valid[0], as if nothing reset it
/ \\u_xbar\.xb_req_valid\[0\]\$_[A-Z_]* /,/;/ s/\.D([^)]*)/.D(1'bx)/
