#!/usr/bin/env python3
"""Order of the build: every file that a step reads is made before the step runs.

For each step below, make runs dry (make -n --trace) from an empty build folder, with no
parallel jobs, and the check reads the targets in the order that make would update them. Each
of the step's inputs must be updated ahead of the step itself. Since make starts a target only
after its prerequisites are made, a step that passes here also waits for its inputs when make
runs in parallel.

  - the top's GDS stream (flow/scripts/gds.sh) merges the partition's GDS and reads its LEF;
  - each level's sign-off run reads the build files that its configuration names;
  - the top's sign-off run reads the partition's verdict;
  - each level's hand-off copies its GDS and database, and the top's reads the partition's.

A member of a grouped target (the partition's Liberty views) is made by the group's recipe,
which make's trace names by one member only, so the groups are read from make's printed rule
database ('Also makes'). A dry run that fails, a trace that lacks the step, or an input that no
rule makes fails the check.

  make_order.py                  check the project
  make_order.py --case FILE.sed  check a copy whose flow/flow.mk is edited by FILE.sed, which
                                 must fail; exit 0 when it does
"""

import argparse
import os
import re
import subprocess
import sys
import tempfile
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
UPDATE = re.compile(r"update target '([^']+)' due to")


def config_inputs(root, config):
    """Build files that a sign-off configuration names, relative to the build folder."""
    with open(os.path.join(root, config), "rb") as handle:
        data = tomllib.load(handle)
    found = []

    def walk(value):
        if isinstance(value, str):
            if value.startswith("build/"):
                found.append(value[len("build/"):])
        elif isinstance(value, dict):
            for item in value.values():
                walk(item)
        elif isinstance(value, list):
            for item in value:
                walk(item)

    walk(data)
    if not found:
        raise SystemExit(f"make order: {config} names no build file")
    return found


def steps(root):
    """(name, target, inputs); a name inside {} is a file under the build folder."""
    return [
        ("top GDS stream", "{remap_engine/final.gds}",
         ["{remap_engine/final.odb}", "{remap_channel/final.gds}", "{remap_channel/remap_channel.lef}"]),
        ("partition sign-off", "signoff-channel",
         ["{%s}" % path for path in config_inputs(root, "signoff/remap_channel.toml")]),
        ("top sign-off", "signoff-engine",
         ["{%s}" % path for path in config_inputs(root, "signoff/remap_engine.toml")] + ["signoff-channel"]),
        ("partition hand-off", "channel-handoff", ["{remap_channel/final.gds}", "{remap_channel/final.odb}"]),
        ("top hand-off", "engine-handoff",
         ["{remap_engine/final.gds}", "{remap_engine/final.odb}", "channel-handoff"]),
    ]


def resolve(name, build):
    if name.startswith("{") and name.endswith("}"):
        return os.path.join(build, name[1:-1])
    return name


def trace(root, target):
    """Dry, serial make of target from an empty build folder: the targets that it updates, in
    order, and the group of each grouped target in make's rule database."""
    env = {key: value for key, value in os.environ.items() if key not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL")}
    with tempfile.TemporaryDirectory(prefix="make_order.") as build:
        command = ["make", "-C", root, "-n", "-p", "--trace", "-j1", f"BUILD={build}", resolve(target, build)]
        result = subprocess.run(command, env=env, capture_output=True, text=True, timeout=300)
        if result.returncode != 0:
            print(result.stdout[-2000:] + result.stderr[-2000:])
            raise SystemExit(f"make order: the dry run of {target} failed with exit {result.returncode}")

        def name(path):
            return "{%s}" % os.path.relpath(path, build) if path.startswith(build + "/") else path

        updated = []
        groups = {}
        for line in result.stdout.splitlines():
            match = UPDATE.search(line)
            if match:
                updated.append(name(match.group(1)))
            elif line.startswith("#  Also makes: "):
                members = {name(path) for path in line[len("#  Also makes: "):].split()}
                for member in members:
                    groups[member] = members
        return updated, groups


def check(root):
    failures = 0
    for name, target, inputs in steps(root):
        order, groups = trace(root, target)
        if target not in order:
            print(f"make order: FAIL {name}: make does not update {target}")
            failures += 1
            continue
        earlier = order[:order.index(target)]
        for item in inputs:
            alone, _ = trace(root, item)
            if not alone or alone[-1] not in groups.get(item, {item}):
                print(f"make order: FAIL {name}: no rule makes {item}")
                failures += 1
                continue
            made_by = [member for member in sorted(groups.get(item, {item})) if member in earlier]
            if made_by:
                via = "" if made_by == [item] else f" (its group's recipe, traced as {made_by[0]})"
                print(f"make order: {name}: {item} is made first{via}")
            else:
                print(f"make order: FAIL {name}: {target} does not wait for {item}")
                failures += 1
    if failures:
        print(f"make order: FAIL, {failures} input(s) not made ahead of the step that reads them")
        return 1
    print("make order: PASS, every step's inputs are made ahead of it")
    return 0


def case(sed_file):
    """Check a copy of the project whose flow/flow.mk is edited by sed_file; it must fail."""
    with tempfile.TemporaryDirectory(prefix="make_order_case.") as copy:
        for entry in os.listdir(ROOT):
            if entry not in ("flow", "build", ".git"):
                os.symlink(os.path.join(ROOT, entry), os.path.join(copy, entry))
        os.mkdir(os.path.join(copy, "flow"))
        for entry in os.listdir(os.path.join(ROOT, "flow")):
            if entry != "flow.mk":
                os.symlink(os.path.join(ROOT, "flow", entry), os.path.join(copy, "flow", entry))
        original = os.path.join(ROOT, "flow", "flow.mk")
        edited = os.path.join(copy, "flow", "flow.mk")
        with open(edited, "w") as out:
            subprocess.run(["sed", "-f", os.path.abspath(sed_file), original], stdout=out, check=True)
        if open(original).read() == open(edited).read():
            print(f"make order case {sed_file}: the sed script changed nothing")
            return 2
        print(f"make order case {sed_file}: checking the edited copy")
        if check(copy) == 0:
            print(f"make order case {sed_file}: not caught")
            return 1
        print(f"make order case {sed_file}: caught, as it must be")
        return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--case", help="sed script that spoils flow/flow.mk; the check must fail on it")
    args = parser.parse_args()
    sys.exit(case(args.case) if args.case else check(ROOT))


if __name__ == "__main__":
    main()
