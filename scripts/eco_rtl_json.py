#!/usr/bin/env python3
"""Write a copy of an RTL tree without its concurrent assertions.

usage: eco_rtl_json.py SOURCE_TREE COPY_FOLDER
The copy is read by Yosys for scripts/eco_points.py, whose front end does not
take SystemVerilog assertions on memories.
"""

import re
import sys
from pathlib import Path

source, copy = Path(sys.argv[1]), Path(sys.argv[2])
copy.mkdir(parents=True, exist_ok=True)
for path in sorted(source.glob("rtl/*.sv")) + sorted(source.glob("models/*.v")):
    text = path.read_text()
    text = re.sub(r"\w+\s*:\s*(assert|assume|cover)\s+property\s*\(.*?\);", "", text, flags=re.S)
    text = re.sub(r"(?<![\w.])(assert|assume|cover)\s+property\s*\(.*?\);", "", text, flags=re.S)
    (copy / path.name).write_text(text)
