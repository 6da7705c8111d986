#!/usr/bin/env python3
# IR drop summed over the levels

import argparse
import json
import sys


def level_drop(path):
    print(f"Reading {path}")
    with open(path) as report_file:
        report = json.load(report_file)
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise ValueError(f"{path} has no ir check, so the level's drop was not analysed")
    figure = check.get("figures", {}).get("ir_drop_pct")
    if not isinstance(figure, dict) or not isinstance(figure.get("value"), (int, float)):
        raise ValueError(f"{path}: the ir check ({check.get('status')}) gives no ir_drop_pct")
    summary = report.get("figures", {}).get("ir_drop_pct")
    if summary is not None and summary != figure["value"]:
        raise ValueError(f"{path}: ir_drop_pct is {summary} in the summary and {figure['value']} in the ir check")
    print(f"  {report.get('name')}: ir_drop_pct {figure['value']:.3f}%, ir check {check.get('status')}, "
          f"run verdict {report.get('verdict')}")
    return report.get("name"), figure["value"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+")
    parser.add_argument("--limit", type=float, required=True)
    args = parser.parse_args()

    drops = [level_drop(path) for path in args.reports]
    names = [name for name, _ in drops]
    if len(set(names)) != len(names):
        raise ValueError(f"the reports do not come from distinct levels: {names}")
    total = sum(drop for _, drop in drops)
    verdict = "PASS" if total <= args.limit else "FAIL"
    terms = " + ".join(f"{drop:.3f}" for _, drop in drops)
    print(f"ir_total: {verdict}, {terms} = {total:.3f}% of the supply, limit {args.limit:g}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        sys.exit(f"ir_total: FAIL, {error}")
