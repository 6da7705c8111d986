#!/usr/bin/env python3
# SLVT share of one level

import argparse
import re
import sys
from pathlib import Path

FLAVORS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
PHYSICAL = ("CORE SPACER", "CORE WELLTAP")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri", "module"}


def read_lef(path, cells):
    name = None
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            name = words[1]
            cells[name] = {"class": "", "area": None}
        elif name and words[0] == "CLASS":
            cells[name]["class"] = " ".join(words[1:]).rstrip(" ;")
        elif name and words[0] == "SIZE":
            cells[name]["area"] = float(words[1]) * float(words[3])
        elif name and words[:2] == ["END", name]:
            name = None


def module_body(text, top):
    match = re.search(r"^\s*module\s+%s\b(.*?)^\s*endmodule" % re.escape(top), text, re.S | re.M)
    if not match:
        raise ValueError(f"no module {top}")
    return match.group(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--macros", nargs="*", default=[])
    parser.add_argument("--limit", type=float, required=True)
    args = parser.parse_args()

    # Read the cell library
    cells = {}
    for lef in args.lef:
        print(f"Reading {lef}")
        read_lef(Path(lef), cells)
    missing = [name for name, cell in cells.items() if cell["area"] is None]
    if not cells or missing:
        sys.exit(f"cell_share: FAIL, no size for {missing[:5]} in the LEF files")

    # Count instances by flavor
    print(f"Reading {args.netlist}, module {args.top}")
    body = module_body(Path(args.netlist).read_text(), args.top)
    counts = {flavor: 0 for flavor in FLAVORS.values()}
    areas = {flavor: 0.0 for flavor in FLAVORS.values()}
    macros = physical = 0
    unknown = {}
    for master, _ in re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", body, re.M):
        if master in DECLARATIONS:
            continue
        if master in args.macros:
            macros += 1
            continue
        cell = cells.get(master)
        suffix = re.search(r"_ASAP7_75t_(\w+)$", master)
        if not cell or not suffix or suffix.group(1) not in FLAVORS:
            unknown[master] = unknown.get(master, 0) + 1
            continue
        if cell["class"] in PHYSICAL:
            physical += 1
            continue
        flavor = FLAVORS[suffix.group(1)]
        counts[flavor] += 1
        areas[flavor] += cell["area"]
    if unknown:
        listed = ", ".join(f"{name} ({count})" for name, count in sorted(unknown.items())[:10])
        sys.exit(f"cell_share: FAIL, cells of unknown master or flavor in {args.top}: {listed}")
    total = sum(counts.values())
    total_area = sum(areas.values())
    if not total:
        sys.exit(f"cell_share: FAIL, no standard cells found in {args.top}")

    # Report
    print(f"{'flavor':8} {'cells':>8} {'share':>7} {'area um2':>11} {'share':>7}")
    for flavor in FLAVORS.values():
        print(f"{flavor:8} {counts[flavor]:8d} {100 * counts[flavor] / total:6.1f}% "
              f"{areas[flavor]:11.1f} {100 * areas[flavor] / total_area:6.1f}%")
    print(f"{'total':8} {total:8d} {'':7} {total_area:11.1f}")
    print(f"Left out: {macros} macros, {physical} taps, fill and decap")
    share = 100 * counts["SLVT"] / total
    area_share = 100 * areas["SLVT"] / total_area
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"cell_share: {verdict} on {args.top}, SLVT {share:.1f}% of cells ({area_share:.1f}% of area), "
          f"limit {args.limit:g}% of cells")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        sys.exit(f"cell_share: FAIL, {error}")
