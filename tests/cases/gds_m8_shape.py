#!/usr/bin/env python3
"""Deliberately bad GDS for scripts/check_layout.py: the final GDS with one shape added on M8."""

import re
import sys
from pathlib import Path

import klayout.db as kdb

source, target, lyt = sys.argv[1:4]
layer_map = re.search(r"<lefdef>.*?<layer-map>layer_map\((.*?)\)</layer-map>", Path(lyt).read_text(), re.S)[1]
number, datatype = (int(value) for value in re.search(r"'M8 : (\d+)/(\d+)'", layer_map).groups())

layout = kdb.Layout()
layout.read(source)
top = layout.top_cells()[0]
box = top.bbox()
square = kdb.Box(box.left, box.bottom, box.left + 4000, box.bottom + 4000)
top.shapes(layout.layer(number, datatype)).insert(square)
layout.write(target)
print(f"one {square} box on M8 ({number}/{datatype}) in {top.name}")
