#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# ir_sum.py : static drop of both levels against the shared budget
# ---------------------------------------------------------------------------

import argparse
import json
import os
import re
import sys

# Drop is linear in current, so the 2% limit at 1.25 times the workload
# power is 1.6% at the workload power that sign-off simulates
LIMIT_PCT = 2.0
POWER_FACTOR = 1.25
TOP_SHARE_PCT = 1.1
SLICE_SHARE_PCT = 0.5

# Slices 0 and 1 are fed from VDD and slices 2 and 3 from VDD_SW, while the
# slice's own supply pins are VDD and VSS whichever top rail feeds them
RAILS = (
    ("VDD", "VDD"),
    ("VDD_SW", "VDD"),
    ("VSS", "VSS"),
)

SUMMARY = "build/own/ir_sum.txt"


def die(message):
    """Write the reason to the summary too, so that a stale pass never stands."""
    text = f"FAIL {message}\n"
    os.makedirs(os.path.dirname(SUMMARY) or ".", exist_ok=True)
    with open(SUMMARY, "w") as stream:
        stream.write(text)
    sys.exit(text.rstrip())


def read_report(path, level):
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        die(f"{level}: cannot read the sign-off report {path}: {error}")
    if report.get("name") != level:
        die(f"{level}: {path} is the report of {report.get('name')!r}")
    check = report.get("checks", {}).get("ir")
    if check is None:
        die(f"{level}: {path} has no ir check (not run in that sign-off run)")
    # An open check failed and stands in the pending list; it still gives its figure
    if check.get("status") not in ("pass", "fail", "open"):
        die(f"{level}: the ir check ended as {check.get('status')!r}, so it gave no figure")
    return report, check


def level_drops(report, check, level):
    """Worst drop of the level in percent, and each net's where the report names it."""
    figures = dict(report.get("figures", {}))
    figures.update(check.get("figures", {}))
    # A run with --only gives each figure as a record with its value
    figures = {name: value.get("value") if isinstance(value, dict) else value
               for name, value in figures.items()}
    if "ir_drop_pct" not in figures:
        die(f"{level}: the report has no ir_drop_pct figure")
    try:
        worst = float(figures["ir_drop_pct"])
    except (TypeError, ValueError):
        die(f"{level}: ir_drop_pct is {figures['ir_drop_pct']!r}, not a number")

    per_net = {}
    for name, value in figures.items():
        match = re.fullmatch(r"ir_drop_(\w+)_pct", name)
        if match:
            per_net[match.group(1)] = float(value)
    return worst, per_net


def main():
    global SUMMARY
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="build/signoff/ite_top/report.json")
    parser.add_argument("--slice", default="build/signoff/ite_slice/report.json")
    parser.add_argument("--summary", default=SUMMARY)
    args = parser.parse_args()
    SUMMARY = args.summary

    top_report, top_check = read_report(args.top, "ite_top")
    slice_report, slice_check = read_report(args.slice, "ite_slice")
    top_worst, top_nets = level_drops(top_report, top_check, "ite_top")
    slice_worst, slice_nets = level_drops(slice_report, slice_check, "ite_slice")

    budget = LIMIT_PCT / POWER_FACTOR
    lines = [
        f"top worst drop    {top_worst:.3f} %  (share {TOP_SHARE_PCT} %)",
        f"slice worst drop  {slice_worst:.3f} %  (share {SLICE_SHARE_PCT} %)",
    ]
    failed = False

    # Per rail where both reports name the nets, else the two worst figures,
    # which can only overstate the sum
    for top_net, slice_net in RAILS:
        top_drop = top_nets.get(top_net, top_worst)
        slice_drop = slice_nets.get(slice_net, slice_worst)
        source = "per net" if top_net in top_nets and slice_net in slice_nets else "worst figures"
        total = top_drop + slice_drop
        scaled = total * POWER_FACTOR
        ok = total <= budget
        failed |= not ok
        lines.append(
            f"{'PASS' if ok else 'FAIL'} {top_net:7s} top {top_drop:.3f} + slice {slice_drop:.3f} = {total:.3f} %"
            f" at workload power (limit {budget:.2f}), {scaled:.3f} % at {POWER_FACTOR} x (limit {LIMIT_PCT:.1f}); {source}"
        )

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    os.makedirs(os.path.dirname(SUMMARY) or ".", exist_ok=True)
    with open(SUMMARY, "w") as stream:
        stream.write(text)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
