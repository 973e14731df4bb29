#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# antenna_strict.py : stricter antenna deck on a level's GDS
# ---------------------------------------------------------------------------

import argparse
import math
import os
import re
import resource
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

# Ratios up to ALLOWED_RATIO against the kit's limit of 200 (Ant.b) may
# stand. No allowance is given for any other rule, so every marker of
# another rule fails.
LIMIT_RATIO = 200.0
ALLOWED_RATIO = 220.0

DECK_DIR = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc",
                        "rule_decks")

# The kit's deck takes a driver that only a higher metal joins to the gate
# as a diode for every layer. The stricter copy sets the diode flag to 0 and
# gives a layer's ratio 0 only where a diffusion is joined up to that layer.
SUBSTITUTIONS = [
    "s/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ \"d\" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/",
    f"s|^ *script_dir = .*|script_dir = '{DECK_DIR}'|",
]

# Cumulative ratio that each rule's markers carry
METALS = [("Metal1", "m1_ratio"), ("Metal2", "sum_m1_m2"), ("Metal3", "sum_m1_m3"), ("Metal4", "sum_m1_m4"),
          ("Metal5", "sum_m1_m5"), ("TopMetal1", "sum_m1_tm1"), ("TopMetal2", "sum_m1_tm2")]
VIAS = [("Via1", "sum_v1"), ("Via2", "sum_v1_v2"), ("Via3", "sum_v1_v3"), ("Via4", "sum_v1_v4"),
        ("TopVia1", "sum_v1_tv1"), ("TopVia2", "sum_v1_tv2")]
RATIO_OF_RULE = {}
for name, ratio in METALS:
    RATIO_OF_RULE[f"Ant.b_{name}"] = ratio
    RATIO_OF_RULE[f"Ant.e_{name}"] = ratio
for name, ratio in VIAS:
    RATIO_OF_RULE[f"Ant.d_{name}"] = ratio
    RATIO_OF_RULE[f"Ant.f_{name}"] = ratio
RULES = ["Ant.a", "Ant.c", *RATIO_OF_RULE, "Ant.g", "Ant.h", "Ant.i"]

VALUE_RATIO = re.compile(r"\[#(\w+)\] float: (\S+)$")
VALUE_SHAPE = re.compile(r"(polygon|box): \((.*)\)$")


class CheckFailed(Exception):
    pass


# ---------------------------------------------------------------------------
# Deck
# ---------------------------------------------------------------------------

def make_deck(path):
    if not os.environ.get("PDK_ROOT"):
        raise CheckFailed("PDK_ROOT is not set")
    source = os.path.join(DECK_DIR, "antenna.drc")
    if not os.path.isfile(source):
        raise CheckFailed(f"kit deck {source} not found")
    with open(source) as stream:
        original = stream.read()

    command = ["sed"]
    for expression in SUBSTITUTIONS:
        command += ["-e", expression]
    result = subprocess.run(command + [source], capture_output=True, text=True)
    if result.returncode != 0:
        raise CheckFailed(f"sed on the kit deck failed: {result.stderr.strip()}")
    strict = result.stdout

    # Each substitution must have taken effect at every place it was meant for
    expected = [
        ("diode flag", "area(d) > 0.16 ? 1 : 0", "put('has_diode', 0)"),
        ("diode input", "{ var =>", "{ \"d\" => diode, var =>"),
        ("layer ratio", "area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})"),
    ]
    for label, before, after in expected:
        count = original.count(before)
        if count == 0:
            raise CheckFailed(f"deck substitution '{label}': '{before}' not in the kit deck")
        if strict.count(after) != count or strict.replace(after, "").count(before) != 0:
            raise CheckFailed(f"deck substitution '{label}' did not take effect at all {count} places")
    script_lines = [line for line in strict.splitlines() if re.match(r"\s*script_dir\s*=", line)]
    if script_lines != [f"script_dir = '{DECK_DIR}'"]:
        raise CheckFailed(f"deck substitution 'script_dir' gave {script_lines}")

    with open(path, "w") as stream:
        stream.write(strict)


# ---------------------------------------------------------------------------
# Run
# ---------------------------------------------------------------------------

def run_deck(deck, gds, top, report, log, threads, timeout):
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={gds}", "-rd", f"topcell={top}",
               "-rd", f"report={report}", "-rd", f"threads={threads}"]
    start = time.monotonic()
    with open(log, "w") as stream:
        try:
            process = subprocess.Popen(command, stdout=stream, stderr=subprocess.STDOUT)
        except OSError as error:
            raise CheckFailed(f"klayout did not start: {error}")
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
            raise CheckFailed(f"klayout stopped after the time-out of {timeout} s")
    seconds = time.monotonic() - start

    # ru_maxrss of waited children is the largest one's peak, in kB
    peak_gb = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 1024 / 1024
    if status != 0:
        raise CheckFailed(f"klayout exited with {status} after {seconds:.0f} s, see {log}")
    with open(log) as stream:
        errors = [line.strip() for line in stream if "ERROR" in line]
    if errors:
        raise CheckFailed(f"klayout logged an error: {errors[0]}")
    return seconds, peak_gb


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

def read_report(report, top):
    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CheckFailed(f"report {report} not read: {error}")
    if root.findtext("top-cell") != top:
        raise CheckFailed(f"report top cell is {root.findtext('top-cell')!r}, not {top}")

    descriptions = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        if name is not None:
            descriptions[name] = category.findtext("description") or ""
    missing = [rule for rule in RULES if rule not in descriptions]
    if missing:
        raise CheckFailed(f"report has no category for {', '.join(missing)}")

    # Every Ant.b rule must still state the limit that the allowance is set against
    for name, _ in METALS:
        match = re.search(r"= ([\d.]+)\.$", descriptions[f"Ant.b_{name}"])
        if not match or float(match.group(1)) != LIMIT_RATIO:
            raise CheckFailed(f"Ant.b_{name} states no limit of {LIMIT_RATIO:g}: {descriptions[f'Ant.b_{name}']!r}")

    items = root.find("items")
    if items is None:
        raise CheckFailed("report has no items section")
    markers = []
    for item in items.findall("item"):
        rule = (item.findtext("category") or "").strip("'")
        if rule not in descriptions:
            raise CheckFailed(f"marker of unknown rule {rule!r}")
        marker = {"rule": rule, "cell": item.findtext("cell") or "", "count": int(item.findtext("multiplicity") or 1),
                  "shape": None, "ratios": {}}
        values = item.find("values")
        for value in (values if values is not None else []):
            text = (value.text or "").strip()
            ratio = VALUE_RATIO.match(text)
            shape = VALUE_SHAPE.match(text)
            if ratio:
                try:
                    number = float(ratio.group(2))
                except ValueError:
                    number = math.nan
                if not math.isfinite(number):
                    raise CheckFailed(f"{rule} marker: value {text!r} not a number")
                marker["ratios"][ratio.group(1)] = number
            elif shape and marker["shape"] is None:
                marker["shape"] = shape.group(2)
            else:
                raise CheckFailed(f"{rule} marker: value {text!r} not parsed")
        if marker["shape"] is None:
            raise CheckFailed(f"{rule} marker without a shape")
        name = RATIO_OF_RULE.get(rule)
        if name is not None:
            if name not in marker["ratios"]:
                raise CheckFailed(f"{rule} marker has no {name} value")
            marker["ratio"] = marker["ratios"][name]
        else:
            marker["ratio"] = None
        markers.append(marker)
    return descriptions, markers


def centre(shape):
    points = [tuple(float(number) for number in point.split(",")) for point in shape.split(";")]
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return f"({(min(xs) + max(xs)) / 2:.2f}, {(min(ys) + max(ys)) / 2:.2f})"


def gate_count(markers):
    return len({(marker["cell"], marker["shape"]) for marker in markers})


def judge(marker):
    """A marker stands only where it is an Ant.b ratio within the allowance."""
    return marker["rule"].startswith("Ant.b_") and marker["ratio"] <= ALLOWED_RATIO


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=4 * 3600)
    args = parser.parse_args()

    # klayout takes relative paths from the GDS's folder
    args.gds = os.path.abspath(args.gds)
    args.out = os.path.abspath(args.out)
    os.makedirs(args.out, exist_ok=True)
    summary = os.path.join(args.out, "summary.txt")
    deck = os.path.join(args.out, "antenna_strict.drc")
    report = os.path.join(args.out, "antenna_strict.lyrdb")
    log = os.path.join(args.out, "klayout.log")
    for path in (summary, deck, report, log):
        if os.path.exists(path):
            os.remove(path)

    header = [f"gds       {args.gds}", f"top cell  {args.top}", f"deck      {deck}"]
    try:
        if not os.path.isfile(args.gds):
            raise CheckFailed(f"GDS {args.gds} not found")
        make_deck(deck)
        seconds, peak_gb = run_deck(deck, args.gds, args.top, report, log, args.threads, args.timeout)
        header.append(f"run       klayout -b on {args.threads} thread(s), {seconds:.0f} s, peak {peak_gb:.2f} GB")
        descriptions, markers = read_report(report, args.top)
    except CheckFailed as error:
        text = "\n".join(header + [f"FAIL {error}"]) + "\n"
        with open(summary, "w") as stream:
            stream.write(text)
        sys.stdout.write(text)
        sys.exit(1)

    over_limit = [marker for marker in markers if marker["ratio"] is not None and marker["ratio"] > LIMIT_RATIO]
    over_allowed = [marker for marker in markers if marker["ratio"] is not None and marker["ratio"] > ALLOWED_RATIO]
    failed = [marker for marker in markers if not judge(marker)]

    lines = header + [
        f"markers   {len(markers):6d}  on {gate_count(markers)} gates",
        f"over 200  {len(over_limit):6d}  on {gate_count(over_limit)} gates",
        f"over 220  {len(over_allowed):6d}  on {gate_count(over_allowed)} gates",
        "",
        f"{'rule':16s} {'markers':>8s} {'over 200':>9s} {'over 220':>9s} {'worst':>10s}",
    ]
    for rule in RULES:
        selection = [marker for marker in markers if marker["rule"] == rule]
        if not selection:
            continue
        ratios = [marker["ratio"] for marker in selection if marker["ratio"] is not None]
        worst = f"{max(ratios):10.2f}" if ratios else f"{'none':>10s}"
        lines.append(f"{rule:16s} {len(selection):8d} {sum(r > LIMIT_RATIO for r in ratios):9d} "
                     f"{sum(r > ALLOWED_RATIO for r in ratios):9d} {worst}")

    if not markers:
        lines.append("(no markers)")

    # Deep mode reports a marker of a placed cell once, in that cell
    subcells = sorted({marker["cell"] for marker in markers} - {args.top})
    if subcells:
        lines += ["", f"Markers in {', '.join(subcells)} are given once, in that cell's coordinates, "
                      "and stand for every placement of it."]

    lines += ["", "Markers, highest ratio first (FAIL: over 220, or a rule without an allowance):"]
    ordered = sorted(markers, key=lambda marker: -(marker["ratio"] if marker["ratio"] is not None else float("inf")))
    for marker in ordered:
        ratio = f"{marker['ratio']:10.2f}" if marker["ratio"] is not None else f"{'no ratio':>10s}"
        verdict = "stand" if judge(marker) else "FAIL"
        lines.append(f"{verdict:5s} {marker['rule']:16s} {ratio}  {marker['cell']} x{marker['count']} "
                     f"at {centre(marker['shape'])}")
    if not markers:
        lines.append("(no markers)")

    lines.append("")
    if failed:
        worst = next(marker for marker in ordered if not judge(marker))
        ratio = f"ratio {worst['ratio']:.2f}" if worst["ratio"] is not None else "no ratio"
        lines.append(f"FAIL {len(failed)} markers on {gate_count(failed)} gates over 220 or without an allowance, "
                     f"worst {worst['rule']} {ratio}")
    else:
        lines.append(f"PASS no marker over 220 ({len(over_limit)} markers over 200 stand)")
    text = "\n".join(lines) + "\n"
    with open(summary, "w") as stream:
        stream.write(text)
    sys.stdout.write("\n".join(header + lines[len(header):len(header) + 3] + [lines[-1]]) + "\n")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
