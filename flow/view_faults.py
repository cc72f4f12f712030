#!/usr/bin/env python3
"""Faulty copies of the hand-off views, on which the integration check must fail."""

import argparse
import pathlib
import re
import sys

SETUP_EXTRA_PS = 20.0


def fail(message):
    print(f"view_faults: {message}", file=sys.stderr)
    sys.exit(1)


# the abstract with an M4 obstruction over the whole notch
def notch_lef(text):
    size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", text, re.M)
    if not size:
        fail("the abstract has no SIZE")
    width, height = (float(value) for value in size.groups())
    # The notch is the corner that the L leaves out of the bounding box: the M4 obstruction that reaches the east
    # edge gives the notch's lower edge, the one that reaches the north edge its west edge.
    obstructions = re.search(r"^  OBS\n(.*?)^  END", text, re.M | re.S)
    if not obstructions:
        fail("the abstract has no OBS")
    m4 = re.search(r"LAYER M4 ;\n((?:\s+RECT[^\n]*\n)+)", obstructions.group(1))
    if not m4:
        fail("the abstract has no M4 obstruction")
    rects = [[float(value) for value in line.split()[1:5]] for line in m4.group(1).strip().splitlines()]
    notch_y = min(rect[3] for rect in rects if rect[2] >= width)
    notch_x = min(rect[2] for rect in rects if rect[3] >= height)
    rect = f"      RECT {notch_x:.3f} {notch_y:.3f} {width:.3f} {height:.3f} ;\n"
    start = obstructions.start(1) + m4.end(1)
    return text[:start] + rect + text[start:]


# the timing model with the setup arc of pts_tvalid 20 ps longer
def arc_lib(text):
    pin = re.search(r'pin\("pts_tvalid"\) \{', text)
    if not pin:
        fail("the model has no pin pts_tvalid")
    setup = re.compile(r'(timing_type : setup_rising;\s*rise_constraint\(scalar\) \{\s*values\(")([-0-9.]+)'
                       r'("\);\s*\}\s*fall_constraint\(scalar\) \{\s*values\(")([-0-9.]+)')
    arc = setup.search(text, pin.end())
    if not arc or text.find('pin("', pin.end(), arc.start()) >= 0:
        fail("pts_tvalid has no scalar setup arc")
    rise = float(arc.group(2)) + SETUP_EXTRA_PS
    fall = float(arc.group(4)) + SETUP_EXTRA_PS
    return text[:arc.start()] + f"{arc.group(1)}{rise:.5f}{arc.group(3)}{fall:.5f}" + text[arc.end():]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", type=pathlib.Path)
    parser.add_argument("lib", type=pathlib.Path)
    parser.add_argument("out", type=pathlib.Path)
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "notch.lef").write_text(notch_lef(args.lef.read_text()))
    (args.out / "arc.lib").write_text(arc_lib(args.lib.read_text()))
    print(f"view_faults: {args.out}/notch.lef, {args.out}/arc.lib (pts_tvalid setup +{SETUP_EXTRA_PS:.0f} ps)")


if __name__ == "__main__":
    main()
