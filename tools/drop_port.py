#!/usr/bin/env python3
"""Drop an output port from the top module of a structural netlist, keeping its wires."""

import re
import sys

port = sys.argv[1]
text = sys.stdin.read()

# Remove the port from the module's port list
header_end = text.index(");")
header = text[:header_end]
header = re.sub(r"\s*\\?\b" + re.escape(port) + r"\b\s*,", "", header, count=1)
header = re.sub(r",\s*\\?\b" + re.escape(port) + r"\b(\s*)$", r"\1", header, count=1)

# Declare it as a wire
body = re.sub(r"\boutput(\s+\[[^\]]*\])?\s+" + re.escape(port) + r"\s*;", r"wire\1 " + port + ";", text[header_end:], count=1)

sys.stdout.write(header + body)
