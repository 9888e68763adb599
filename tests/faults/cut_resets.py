#!/usr/bin/env python3
"""Deliberate test bug: ties every flip-flop reset of a netlist inactive."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
damaged, count = re.subn(r"\.RESET_B\(([^()]*)\)", ".RESET_B(1'b1)", text)
print(f"cut_resets: {count} reset pins tied inactive")
open(target, "w").write(damaged)
