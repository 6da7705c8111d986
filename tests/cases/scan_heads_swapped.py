#!/usr/bin/env python3
"""Chain heads swapped in the report"""

# Copies the engine's chain report and swaps the flops of its first two head rows, so that the
# report no longer matches the netlist although every length and port still does.
import re
import sys
from pathlib import Path

source, target = sys.argv[1], sys.argv[2]
lines = Path(source).read_text().splitlines()
head = re.compile(r"(scan_in\[\d+\]\s+1 flops\s+0 lockups  head )(\S+)( for .*)")
rows = [index for index, line in enumerate(lines) if head.fullmatch(line)]
if len(rows) < 2:
    sys.exit(f"scan case: {source} has {len(rows)} head rows, two are needed")

# Swap the two flops
first, second = (head.fullmatch(lines[index]) for index in rows[:2])
lines[rows[0]] = first.group(1) + second.group(2) + first.group(3)
lines[rows[1]] = second.group(1) + first.group(2) + second.group(3)
Path(target).write_text("\n".join(lines) + "\n")
print(f"scan case: heads {first.group(2)} and {second.group(2)} swapped in the report")
