#!/usr/bin/env python3
"""Deliberately bad netlist for the scan shift simulation: the scan input of one flop tied low."""

import re
import sys
from pathlib import Path

text = Path(sys.argv[1]).read_text()
flops = list(re.finditer(r"^\s*SDFH\w+\s+(\S+)\s*\((.*?)\);", text, re.S | re.M))
victim = flops[len(flops) // 3]
body = victim[0]
cut = re.sub(r"\.SI\([^)]*\)", ".SI(1'b0)", body)
if cut == body:
    sys.exit("no .SI connection found")
Path(sys.argv[2]).write_text(text[:victim.start()] + cut + text[victim.end():])
print(f"scan input of {victim[1]} tied low")
