# ---------------------------------------------------------------------------
# vcd_x_check.py : top signals that turn unknown in a dump window
# ---------------------------------------------------------------------------
# A bit that is known when the dump starts and reads X or Z before $dumpoff
# counts against the clamps. Bits already unknown at the start are not judged.
# Names are matched without their scope and as NAME[BIT]. Timing-check
# notifiers of the kit's cell models are never judged.

import argparse
import re
import sys


def read_list(file_name):
    with open(file_name) as listing:
        return set(line.strip().lstrip("\\") for line in listing if line.strip())


def bit_names(reference, bounds):
    msb, lsb = bounds
    step = -1 if msb >= lsb else 1
    return ["%s[%d]" % (reference, index) for index in range(msb, lsb + step, step)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("dump")
    parser.add_argument("--exclude", default="", help="pattern of names not judged")
    parser.add_argument("--skip", help="file of nets not judged (switched nets)")
    parser.add_argument("--judge", help="file of the only nets judged; others are counted")
    args = parser.parse_args()

    exclude = re.compile(args.exclude) if args.exclude else None
    skip = read_list(args.skip) if args.skip else set()
    judge = read_list(args.judge) if args.judge else None
    if (args.skip and not skip) or (args.judge and not judge):
        print("ERROR a list of nets is empty")
        return 2

    names = {}
    references = {}
    widths = {}
    ranges = {}
    scope = []
    start = {}
    infected = {}
    in_header = True
    in_start = False
    ended = False
    started = False

    with open(args.dump, "r", errors="replace") as dump:
        for line in dump:
            words = line.split()
            if not words:
                continue

            # Header
            if in_header:
                if words[0] == "$scope":
                    scope.append(words[2])
                elif words[0] == "$upscope":
                    scope.pop()
                elif words[0] == "$var":
                    width = int(words[2])
                    code = words[3]
                    name = ".".join(scope + [words[4]])
                    if name.endswith(".notifier") or (exclude and exclude.search(name)):
                        continue
                    names.setdefault(code, []).append(name)
                    references.setdefault(code, []).append(words[4].lstrip("\\"))
                    widths[code] = width
                    msb, lsb = width - 1, 0
                    bounds = re.match(r"\[(-?\d+)(?::(-?\d+))?\]", words[5]) if len(words) > 5 else None
                    if bounds:
                        msb = int(bounds.group(1))
                        lsb = int(bounds.group(2)) if bounds.group(2) else msb
                    ranges[code] = (msb, lsb)
                elif words[0] == "$enddefinitions":
                    in_header = False
                continue

            # Values
            if words[0] == "$dumpvars":
                in_start = True
                started = True
                continue
            if words[0] == "$end":
                in_start = False
                continue
            if words[0] == "$dumpoff":
                ended = True
                break
            if words[0].startswith("#") or words[0].startswith("$"):
                continue

            if words[0][0] in "bB":
                value, code = words[0][1:].lower(), words[1]
            elif words[0][0] in "rR":
                continue
            else:
                value, code = words[0][0].lower(), words[0][1:]
            if code not in names:
                continue
            width = widths[code]
            pad = value[0] if value[0] in "xz" else "0"
            value = value.rjust(width, pad)

            if in_start:
                start[code] = value
            elif code in start and code not in infected:
                known = start[code]
                bits = bit_names(references[code][0], ranges[code])
                for position, (before, now) in enumerate(zip(known, value)):
                    if before in "01" and now in "xz":
                        infected[code] = bits[position]
                        break

    if not started:
        print("ERROR dump %s holds no $dumpvars section" % args.dump)
        return 2
    if not ended:
        print("ERROR dump %s ends without $dumpoff" % args.dump)
        return 2

    # Each listed net must be in the dump, or the list does not fit the netlist
    dumped = set()
    for code in names:
        for reference in references[code]:
            dumped.add(reference)
            dumped.update(bit_names(reference, ranges[code]))
    for label, listing in (("skipped", skip), ("judged", judge or set())):
        missing = sorted(listing - dumped)
        if missing:
            print("ERROR %d %s nets are not in the dump, e.g. %s" % (len(missing), label, ", ".join(missing[:5])))
            return 2
    if skip:
        print("INFO %d nets of the switched slices not judged" % len(skip))

    def listed(code, bit, listing):
        return bit in listing or any(reference in listing for reference in references[code])

    skipped = {code for code, bit in infected.items() if listed(code, bit, skip)}
    infected = {code: bit for code, bit in infected.items() if code not in skipped}
    unjudged = {}
    if judge is not None:
        unjudged = {code: bit for code, bit in infected.items() if not listed(code, bit, judge)}
        infected = {code: bit for code, bit in infected.items() if code not in unjudged}

    # Unknown bits already present are listed, since they spread by themselves
    known_codes = [code for code in start if any(c in "01" for c in start[code])]
    if judge is not None:
        judged = sum(1 for code in known_codes
                     if any(bit in judge for bit in bit_names(references[code][0], ranges[code]))
                     or any(reference in judge for reference in references[code]))
    else:
        judged = sum(1 for code in known_codes if code not in skipped)
    early = sorted(names[code][0] for code in start if any(c in "xz" for c in start[code]))
    if early:
        print("INFO %d top signals hold unknown bits when the dump starts, before the force:" % len(early))
        for name in early[:10]:
            print("INFO   already unknown: %s" % name)
    if unjudged:
        print("INFO %d other top signals turned unknown, none of them a clamp output, a reset"
              " register or a port:" % len(unjudged))
        for code, bit in sorted(unjudged.items(), key=lambda item: names[item[0]][0])[:10]:
            print("INFO   not judged: %s" % bit)

    if infected:
        print("FAIL powered off: %d of %d top signals turned unknown while slices 2 and 3 were off"
              % (len(infected), judged))
        for code, bit in sorted(infected.items(), key=lambda item: names[item[0]][0])[:40]:
            print("INFO   unknown: %s (%s)" % (bit, names[code][0]))
        return 1
    print("PASS powered off: none of %d top signals turned unknown while slices 2 and 3 were off" % judged)
    return 0


if __name__ == "__main__":
    sys.exit(main())
