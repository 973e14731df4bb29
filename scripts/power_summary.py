#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# power_summary.py : workload power and leakage by rail and mode
# ---------------------------------------------------------------------------

import argparse
import json
import os
import re
import sys

MODES = ("func", "func_sw_off", "scan_shift", "mbist")
NOT_RUN = "not available: sign-off runs the workload for power in func mode only"


def die(message):
    print(f"power_summary: {message}", file=sys.stderr)
    sys.exit(1)


def read_report(path):
    if not os.path.isfile(path):
        die(f"missing {path}")
    with open(path) as handle:
        return json.load(handle)


def power_figure(report, path, name):
    try:
        return report["checks"]["power"]["figures"][name]["value"]
    except KeyError:
        die(f"{path} has no power figure {name}")


# Total power that the IR drop run loaded on one supply net
def rail_power_mw(log):
    if not os.path.isfile(log):
        die(f"missing {log}")
    with open(log) as handle:
        found = re.search(r"^Total power\s*:\s*(\S+) W", handle.read(), re.M)
    if not found:
        die(f"{log} has no total power line")
    return float(found.group(1)) * 1e3


parser = argparse.ArgumentParser()
parser.add_argument("--signoff", required=True, help="sign-off output folder of the run")
parser.add_argument("--top-ir", default="ite_top",
                    help="folder of the top's run that judged power and ir (a part's, when judged in parts)")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

top_ir_path = os.path.join(arguments.signoff, arguments.top_ir, "report.json")
top_path = os.path.join(arguments.signoff, "ite_top", "report.json")
slice_path = os.path.join(arguments.signoff, "ite_slice", "report.json")
top_ir = read_report(top_ir_path)
top = read_report(top_path)
slice_report = read_report(slice_path)

for check in ("power", "ir"):
    if check not in top_ir["checks"]:
        die(f"{top_ir_path} did not run {check}")
    if check not in slice_report["checks"]:
        die(f"{slice_path} did not run {check}")

# ---------------------------------------------------------------------------
# Figures
# ---------------------------------------------------------------------------

# The top's run counts each slice with its own run's total and gives the
# slices no leakage of their own, so the top's own share is the difference
slice_mw = power_figure(slice_report, slice_path, "power_mw")
slice_leakage_mw = power_figure(slice_report, slice_path, "leakage_power_mw")
top_mw = power_figure(top_ir, top_ir_path, "power_mw")
top_leakage_mw = power_figure(top_ir, top_ir_path, "leakage_power_mw")
top_own_mw = top_mw - 4 * slice_mw

ir_folder = os.path.join(arguments.signoff, arguments.top_ir, "ir")
vdd_log_mw = rail_power_mw(os.path.join(ir_folder, "VDD.log"))
vdd_sw_log_mw = rail_power_mw(os.path.join(ir_folder, "VDD_SW.log"))

top_source = f"signoff/{arguments.top_ir}/report.json checks.power"
slice_source = "signoff/ite_slice/report.json checks.power"
rows = [
    ("ite_top", "func", "VDD", "workload", f"{top_own_mw + 2 * slice_mw:.2f}",
     f"{top_source} power_mw less slices 2 and 3 at {slice_source} power_mw; "
     f"signoff/{arguments.top_ir}/ir/VDD.log total {vdd_log_mw:.0f}"),
    ("ite_top", "func", "VDD_SW", "workload", f"{2 * slice_mw:.2f}",
     f"2 x {slice_source} power_mw; signoff/{arguments.top_ir}/ir/VDD_SW.log total {vdd_sw_log_mw:.0f}"),
    ("ite_top", "func", "all", "workload", f"{top_mw:.2f}", f"{top_source} power_mw"),
    ("ite_top", "func", "VDD", "top's own cells and SRAMs", f"{top_own_mw:.2f}",
     f"{top_source} power_mw less 4 x {slice_source} power_mw"),
    ("ite_slice", "func", "VDD", "workload", f"{slice_mw:.2f}", f"{slice_source} power_mw"),
    ("ite_top", "any", "VDD", "leakage of the top's own cells and SRAMs", f"{top_leakage_mw:.4f}",
     f"{top_source} leakage_power_mw"),
    ("ite_slice", "any", "VDD", "leakage", f"{slice_leakage_mw:.4f}", f"{slice_source} leakage_power_mw"),
    ("ite_top", "any", "all", "leakage with all slices on", f"{top_leakage_mw + 4 * slice_leakage_mw:.4f}",
     "top's own leakage plus 4 slices"),
    ("ite_top", "func_sw_off", "VDD", "leakage, slices 2 and 3 off", f"{top_leakage_mw + 2 * slice_leakage_mw:.4f}",
     "top's own leakage plus slices 0 and 1"),
    ("ite_top", "func_sw_off", "VDD_SW", "leakage, slices 2 and 3 off", "0",
     "rail off by the power intent (upf/ite_top.upf); not measured"),
]
for mode in MODES[1:]:
    for rail in ("VDD", "VDD_SW"):
        rows.append(("ite_top", mode, rail, "workload", "not available", NOT_RUN))
for mode in MODES[2:]:
    rows.append(("ite_slice", mode, "VDD", "workload", "not available", NOT_RUN))

# Static drop at the workload power, as sign-off reports it
for level, report, path in (("ite_top", top_ir, top_ir_path), ("ite_slice", slice_report, slice_path)):
    for item in report["checks"]["ir"]["items"]:
        if item["name"].startswith("drop/"):
            drop = item["text"].split()[0]
            rows.append((level, "func", item["name"][5:], "static drop, %", drop,
                         f"signoff/{os.path.basename(os.path.dirname(path))}/report.json checks.ir {item['name']}"))

# ---------------------------------------------------------------------------
# Table
# ---------------------------------------------------------------------------

with open(arguments.out, "w") as out:
    out.write("# workload power and leakage of ite_top and ite_slice, written by scripts/power_summary.py\n")
    out.write(f"# from {arguments.signoff}; power in mW at the typical corner on the run test=workload\n")
    if arguments.top_ir != "ite_top":
        out.write(f"# signoff/ite_top/report.json: power and ir are judged in the {arguments.top_ir} part "
                  f"(not run here: {', '.join(c for c in ('power', 'ir') if c in top.get('not_run', []))})\n")
    out.write("level,mode,rail,quantity,value,source\n")
    for row in rows:
        out.write(",".join(f'"{field}"' if "," in field else field for field in row) + "\n")
