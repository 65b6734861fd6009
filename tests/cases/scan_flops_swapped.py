#!/usr/bin/env python3
"""Deliberately bad netlist for the scan shift simulation: the scan inputs of two flops far apart swapped."""

import re
import sys
from pathlib import Path

text = Path(sys.argv[1]).read_text()
flops = list(re.finditer(r"^\s*SDFH\w+\s+(\S+)\s*\((.*?)\);", text, re.S | re.M))
first, second = flops[len(flops) // 5], flops[4 * len(flops) // 5]
inputs = [re.search(r"\.SI\([^)]*\)", flop[0])[0] for flop in (first, second)]
edited = (text[:first.start()] + first[0].replace(inputs[0], inputs[1]) + text[first.end():second.start()]
          + second[0].replace(inputs[1], inputs[0]) + text[second.end():])
Path(sys.argv[2]).write_text(edited)
print(f"scan inputs of {first[1]} and {second[1]} swapped")
