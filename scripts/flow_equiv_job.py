#!/usr/bin/env python3
"""Equivalence job for a layout netlist: the netlist less its scan outputs, the synthesis hints and the job file."""
import os
import re
import shutil
import sys
from pathlib import Path

template, netlist, stages, folder, *removed = sys.argv[1:]
folder = Path(folder)

# Copy the netlist with the scan outputs turned into inner wires
text = Path(netlist).read_text()
header = re.search(r"module\s+(\w+)\s*\((.*?)\);", text, re.S)
top = header.group(1)
ports = [port.strip() for port in header.group(2).split(",")]
kept = [port for port in ports if port not in removed]
text = text[:header.start(2)] + ",\n    ".join(kept) + text[header.end(2):]
for port in removed:
    text, count = re.subn(rf"\boutput(\s+\[\d+:\d+\])?\s+{re.escape(port)}\s*;", rf"wire\1 {port};", text, count=1)
    if count != 1:
        sys.exit(f"equiv job: no output {port} in {netlist}")
(folder / "in" / "layout.v").write_text(text)
print(f"equiv job: {netlist} less {', '.join(removed)}")

shutil.copytree(stages, folder / "in" / "hints", dirs_exist_ok=True)

libraries = ", ".join(f"'{path}'" for path in os.environ["LIBRARIES"].split())
job = Path(template).read_text().replace("@TOP@", top).replace("@LIBRARIES@", libraries)
job = job.replace("@THREADS@", os.environ["THREADS"])
(folder / "job.yaml").write_text(job)
