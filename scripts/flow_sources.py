#!/usr/bin/env python3
"""RTL file list of the design, one a line."""
import json
import sys

design = json.load(open(sys.argv[1]))
for folder in design.get("inc") or []:
    print(f"+incdir+{folder}")
for name in design["files"]:
    print(name)
