#!/usr/bin/env python3
"""Static drop of each rail from a sign-off report, against the block's aim of 1.5%."""

import argparse
import json
import re
import sys

AIM_PCT = 1.5

# The ir check gives each supply net an item named drop/NET whose text opens with the drop as a share of the supply,
# e.g. "0.8123 % (at most 3), 5.12 mV at u_x (10.2, 40.1)". The figure ir_drop_pct is the worst of them.
ITEM = re.compile(r"drop/(?P<net>\S+)")
TEXT = re.compile(r"(?P<pct>[-+0-9.eE]+) % \(at most [0-9.eE+-]+\), (?P<mv>[-+0-9.eE]+) mV at (?P<where>.*)")


def fail(message):
    print(f"IR_AIM FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", nargs="?", default="build/signoff/pse/report.json")
    args = parser.parse_args()

    try:
        with open(args.report) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        fail(f"cannot read {args.report}: {error}")

    ir = report.get("checks", {}).get("ir")
    if not isinstance(ir, dict):
        fail(f"{args.report} has no ir check; run signoff with ir included")
    rails = []
    for item in ir.get("items", []):
        name = ITEM.fullmatch(item.get("name", ""))
        if not name:
            continue
        text = TEXT.match(item.get("text", ""))
        if item.get("status") not in ("pass", "fail") or not text:
            fail(f"no drop was measured on {name['net']}: {item.get('text', '')}")
        rails.append((name["net"], float(text["pct"]), float(text["mv"]), text["where"]))
    if not rails:
        fail(f"the ir check in {args.report} has no drop/NET item ({ir.get('status')}: {'; '.join(ir.get('notes', []))})")
    worst = report.get("figures", {}).get("ir_drop_pct")
    if not isinstance(worst, (int, float)):
        fail(f"{args.report} has no figure ir_drop_pct")

    print(f"report  {args.report}, verdict {report.get('verdict')}")
    for net, pct, mv, where in rails:
        verdict = "MET" if pct <= AIM_PCT else "MISSED"
        print(f"IR {net} drop_pct {pct:.4g} drop_mv {mv:.4g} aim {AIM_PCT} {verdict}  ({where})")
    verdict = "MET" if worst <= AIM_PCT else "MISSED"
    print(f"IR_AIM {verdict} worst {worst:.4g}% against {AIM_PCT}%")


if __name__ == "__main__":
    main()
