#!/usr/bin/env python3
"""Worst setup and hold paths of a sign-off run, excerpted from its timing reports.

Reads OUT/timing/MODE/CORNER/{setup,hold}.rpt of a sign-off run folder, splits each report into paths at
'Startpoint:' and prints the path with the least slack. A missing report, or one with no path and slack line,
fails the script.
"""

import argparse
import pathlib
import re
import sys

SLACK = re.compile(r"^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", re.MULTILINE)
# (check, mode, corner) in the order of the excerpt
PATHS = [
    ("setup", "func", "SS"),
    ("setup", "func", "FF"),
    ("hold", "func", "SS"),
    ("hold", "func", "FF"),
    ("hold", "shift", "FF"),
]


def worst(report):
    text = report.read_text()
    best = None
    for block in re.split(r"(?=^Startpoint:)", text, flags=re.MULTILINE):
        if not block.startswith("Startpoint:"):
            continue
        found = SLACK.search(block)
        if not found:
            raise ValueError(f"{report}: a path without a slack line")
        slack = float(found[1])
        if best is None or slack < best[0]:
            best = (slack, block[: found.end()].rstrip())
    if best is None:
        raise ValueError(f"{report}: no path")
    return best


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", help="the sign-off run folder, e.g. build/signoff/pse")
    parser.add_argument("run", help="the run's name for the excerpt's title")
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    print(f"Worst setup and hold paths of run {args.run}, excerpted by tools/worst_paths.py from the sign-off reports")
    print(f"({out}/timing/MODE/CORNER/{{setup,hold}}.rpt).")
    for check, mode, corner in PATHS:
        report = out / "timing" / mode / corner / f"{check}.rpt"
        try:
            slack, text = worst(report)
        except (OSError, ValueError) as error:
            print(f"worst_paths: {error}", file=sys.stderr)
            sys.exit(1)
        print()
        print(f"== worst {check} path, {mode}, {corner} (slack {slack * 1000:+.1f} ps)")
        print(text)


if __name__ == "__main__":
    main()
