#!/usr/bin/env python3
"""Chain head fed from the wrong port"""

# Copies the engine's stitched netlist and moves the scan input of the first chain head onto
# the next head's scan input net, so that its partition chain starts at the other port.
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
import scan_chains

source, report, target = sys.argv[1], sys.argv[2], sys.argv[3]
text = Path(source).read_text()
rows = scan_chains.read_report(report, scan_chains.ENGINE_CHAINS)

# Pick the first two heads
heads = [(port, row["head"]) for port, row in enumerate(rows) if row["head"]]
if len(heads) < 2:
    sys.exit(f"scan case: {report} lists {len(heads)} chain heads, two are needed")
(victim_port, victim), (donor_port, donor) = heads[:2]


def instance(name):
    escaped = "\\" + name if not re.fullmatch(r"[\w$]+", name) else name
    return r"^( \S+ " + re.escape(escaped) + r"\s*\(.*?\.SI\()([^()]*)(\).*?\);)"


# Reconnect the victim's SI pin in the text
donor_match = re.search(instance(donor), text, re.S | re.M)
if donor_match is None:
    sys.exit(f"scan case: no head {donor} in {source}")
donor_net = donor_match.group(2)
text, count = re.subn(instance(victim), lambda match: match.group(1) + donor_net + match.group(3), text,
                      flags=re.S | re.M)
if count != 1:
    sys.exit(f"scan case: could not reconnect {victim}")
Path(target).write_text(text)
print(f"scan case: head {victim} of scan_in[{victim_port}] moved onto the input of scan_in[{donor_port}] ({donor_net.strip()})")
