# ---------------------------------------------------------------------------
# vcd_x_check.py : top signals that turn unknown in a dump window
# ---------------------------------------------------------------------------
# A bit that is known when the dump starts and reads X or Z before $dumpoff
# counts against the clamps. Bits already unknown at the start are not judged.
# The exclusion pattern is matched against each name and each NAME[BIT].
# Timing-check notifiers of the kit's cell models are never judged.

import re
import sys


def main():
    if len(sys.argv) != 3:
        print("ERROR usage: vcd_x_check.py DUMP EXCLUDE_REGEX")
        return 2
    dump_name, exclude_text = sys.argv[1], sys.argv[2]
    exclude = re.compile(exclude_text) if exclude_text else None

    names = {}
    widths = {}
    ranges = {}
    scope = []
    start = {}
    infected = {}
    in_header = True
    in_start = False
    ended = False
    started = False

    with open(dump_name, "r", errors="replace") as dump:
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
                msb, lsb = ranges[code]
                for position, (before, now) in enumerate(zip(known, value)):
                    if before in "01" and now in "xz":
                        index = msb - position if msb >= lsb else msb + position
                        bit_name = "%s[%d]" % (names[code][0], index)
                        if exclude and exclude.search(bit_name):
                            continue
                        infected[code] = index
                        break

    if not started:
        print("ERROR dump %s holds no $dumpvars section" % dump_name)
        return 2
    if not ended:
        print("ERROR dump %s ends without $dumpoff" % dump_name)
        return 2

    # Unknown bits already present are listed, since they spread by themselves
    judged = sum(1 for code in start if any(c in "01" for c in start[code]))
    early = sorted(names[code][0] for code in start if any(c in "xz" for c in start[code]))
    if early:
        print("INFO %d top signals hold unknown bits when the dump starts, before the force:" % len(early))
        for name in early[:10]:
            print("INFO   already unknown: %s" % name)

    if infected:
        print("FAIL powered off: %d of %d top signals turned unknown while slices 2 and 3 were off"
              % (len(infected), judged))
        for code, bit in sorted(infected.items(), key=lambda item: names[item[0]][0])[:40]:
            print("INFO   unknown: %s[%d]" % (names[code][0], bit))
        return 1
    print("PASS powered off: none of %d top signals turned unknown while slices 2 and 3 were off" % judged)
    return 0


if __name__ == "__main__":
    sys.exit(main())
