#!/usr/bin/env python3
"""Scan input moved to another net"""

# Copies a stitched netlist and moves the scan input of the first flop that follows another
# flop onto its predecessor's scan input net, so the predecessor drops out of its chain.
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
import scan_chains

source, target, level = sys.argv[1], sys.argv[2], sys.argv[3]
text = Path(source).read_text()
module = scan_chains.read_netlist(source)[level]

# Find a flop whose scan input is another flop's output
flops = [(name, pins) for cell, name, pins in module.instances if scan_chains.is_scan_flop(cell)]
by_output = {pins["QN"][0]: (name, pins) for name, pins in flops if pins.get("QN")}
victim = next(name for name, pins in flops if pins.get("SI") and pins["SI"][0] in by_output)
predecessor, predecessor_pins = by_output[dict(flops)[victim]["SI"][0]]

# Reconnect its SI pin in the text
raw_input = re.search(r"\.SI\(([^()]*)\)", re.search(
    r"^ \S+ " + re.escape("\\" + predecessor if not re.fullmatch(r"[\w$]+", predecessor) else predecessor)
    + r"\s*\((.*?)\);", text, re.S | re.M).group(1)).group(1)
pattern = re.compile(r"^( \S+ " + re.escape("\\" + victim if not re.fullmatch(r"[\w$]+", victim) else victim)
                     + r"\s*\(.*?\.SI\()([^()]*)(\).*?\);)", re.S | re.M)
text, count = pattern.subn(lambda match: match.group(1) + raw_input + match.group(3), text)
if count != 1:
    sys.exit(f"scan case: could not reconnect {victim}")
Path(target).write_text(text)
print(f"scan case: {victim}.SI moved from {predecessor}'s output to {raw_input.strip()}, {predecessor} leaves its chain")
