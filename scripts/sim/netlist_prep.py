# ---------------------------------------------------------------------------
# netlist_prep.py : joins top and slice gate netlists for simulation
# ---------------------------------------------------------------------------
# A synthesized slice netlist keeps its hierarchy, so its modules can share
# names with the top's RTL or netlist (ite_clock_gate, ite_sync). Every
# module of the slice netlist except ite_slice is renamed with a prefix. The
# top netlist must be flat (sim_common.sh flattens a hierarchical one with
# the stub that --stub writes); a stub of ite_slice in it is dropped. For the
# power-off check the script lists the nets of slices 2 and 3 up to their
# clamps and the top nets that are judged.

import argparse
import json
import re
import sys

SLICE = "ite_slice"
PREFIX = "slice_gates__"

MODULE_LINE = re.compile(r"^module\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)")


def module_names(text):
    return [match.group(1) for match in (MODULE_LINE.match(line) for line in text.splitlines()) if match]


def renamed(name):
    if name.startswith("\\"):
        return "\\" + PREFIX + name[1:]
    return PREFIX + name


def rename_modules(text, names):
    mapping = {name: renamed(name) for name in names if name != SLICE}
    lines = []
    for line in text.splitlines():
        match = MODULE_LINE.match(line)
        if match and match.group(1) in mapping:
            line = "module " + mapping[match.group(1)] + line[match.end():]
        else:
            words = line.split(None, 1)
            if words and words[0] in mapping and line[:1].isspace():
                indent = line[:len(line) - len(line.lstrip())]
                line = indent + mapping[words[0]] + line[len(indent) + len(words[0]):]
        lines.append(line)
    return "\n".join(lines) + "\n", len(mapping)


def drop_module(text, name):
    lines = text.splitlines()
    kept = []
    skipping = False
    dropped = 0
    for line in lines:
        match = MODULE_LINE.match(line)
        if match and match.group(1) == name:
            skipping = True
            dropped += 1
        if not skipping:
            kept.append(line)
        elif line.strip().startswith("endmodule"):
            skipping = False
    return "\n".join(kept) + "\n", dropped


# ===========================================================================
# Ports and instances
# ===========================================================================

def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def module_body(text, name):
    pattern = re.compile(r"^module\s+" + re.escape(name) + r"\b.*?^endmodule", re.S | re.M)
    match = pattern.search(text)
    return match.group(0) if match else None


def output_ports(slice_text):
    body = module_body(strip_comments(slice_text), SLICE)
    if body is None:
        return None
    ports = set()
    for match in re.finditer(r"\boutput\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?([^;]+);", body):
        for name in match.group(1).split(","):
            ports.add(name.strip())
    return ports


def split_bits(expression, widths):
    """Net bits of one port connection, as VCD-style names."""
    expression = expression.strip()
    if expression.startswith("{") and expression.endswith("}"):
        parts = []
        depth = 0
        current = ""
        for char in expression[1:-1]:
            if char == "{":
                depth += 1
            elif char == "}":
                depth -= 1
            if char == "," and depth == 0:
                parts.append(current)
                current = ""
            else:
                current += char
        parts.append(current)
        bits = []
        for part in parts:
            bits.extend(split_bits(part, widths))
        return bits
    if not expression:
        return []
    constant = re.match(r"^(\d+)'[bhdBHD]", expression)
    if constant:
        return ["'constant"] * int(constant.group(1))
    if expression.startswith("\\"):
        name = expression.split()[0][1:]
        rest = expression[len(expression.split()[0]):].strip()
    else:
        match = re.match(r"^([A-Za-z_][A-Za-z0-9_$.]*)\s*(.*)$", expression)
        if not match:
            return [expression]
        name, rest = match.group(1), match.group(2).strip()
    select = re.match(r"^\[(\d+)(?::(\d+))?\]$", rest)
    if select:
        high = int(select.group(1))
        low = int(select.group(2)) if select.group(2) else high
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]
    if name in widths:
        high, low = widths[name]
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]
    return [name]


def slice_outputs(top_text, outputs):
    """Nets on the output ports of every ite_slice instance of the top."""
    text = strip_comments(top_text)
    widths = {}
    for match in re.finditer(r"\b(?:wire|input|output)\s+\[(\d+):(\d+)\]\s+([^;]+);", text):
        for name in match.group(3).split(","):
            widths[name.strip().lstrip("\\")] = (int(match.group(1)), int(match.group(2)))
    instances = {}
    pattern = re.compile(r"^\s*" + SLICE + r"\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\)\s*;", re.S | re.M)
    for match in pattern.finditer(text):
        instance = match.group(1).lstrip("\\")
        nets = []
        for port in re.finditer(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(((?:[^()]|\([^()]*\))*)\)", match.group(2)):
            if port.group(1) in outputs:
                nets.extend(split_bits(port.group(2), widths))
        instances[instance] = nets
    return instances


# Buffers, inverters and plain assignments between a slice pin and its clamp
# carry the same switched value, so their outputs join the list
REPEATER = re.compile(r"^sg13g2_(buf|inv|dlygate)[a-z0-9_]*$")


def net_bits(expression, widths):
    return [bit.lstrip("\\") for bit in split_bits(expression, widths)]


def repeater_cone(top_text, nets):
    text = strip_comments(module_body(top_text, "ite_top") or "")
    widths = {}
    for match in re.finditer(r"\b(?:wire|input|output)\s+\[(\d+):(\d+)\]\s+([^;]+);", text):
        for name in match.group(3).split(","):
            widths[name.strip().lstrip("\\")] = (int(match.group(1)), int(match.group(2)))
    drives = {}
    pattern = re.compile(r"^\s*(sg13g2_[a-z0-9_]+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\)\s*;", re.S | re.M)
    for match in pattern.finditer(text):
        if not REPEATER.match(match.group(1)):
            continue
        pins = dict((pin.group(1), pin.group(2))
                    for pin in re.finditer(r"\.([A-Z]+)\s*\(((?:[^()]|\([^()]*\))*)\)", match.group(3)))
        output = pins.get("X", pins.get("Y"))
        if "A" in pins and output:
            for source in net_bits(pins["A"], widths):
                drives.setdefault(source, []).extend(net_bits(output, widths))
    for match in re.finditer(r"\bassign\s+([^=;]+?)\s*=\s*([^;]+?)\s*;", text):
        target = net_bits(match.group(1), widths)
        source = net_bits(match.group(2), widths)
        if len(target) == len(source):
            for load, driver in zip(target, source):
                drives.setdefault(driver, []).append(load)
    cone = set(nets)
    pending = list(nets)
    while pending:
        net = pending.pop()
        for load in drives.get(net, []):
            if load not in cone:
                cone.add(load)
                pending.append(load)
    return sorted(cone)


# ===========================================================================
# Nets judged in the power-off window
# ===========================================================================
# A flat top netlist is read cell by cell. Judged are the outputs of every
# cell that reads a switched net (the clamps, and any path that misses one),
# the outputs of every flip-flop with a reset (the control state; payload
# registers have none) and the top's output ports. Data nets behind
# reset-less registers are left out, since an unknown value there is only
# a stale payload that no valid qualifies.

CELL_OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
FLIP_FLOP = re.compile(r"^sg13g2_s?df[a-z0-9_]*$")


def cell_instances(body):
    pattern = re.compile(r"^\s*(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\)\s*;", re.S | re.M)
    for match in pattern.finditer(body):
        if match.group(1) in ("module", "input", "output", "wire", "assign", "reg"):
            continue
        pins = dict((pin.group(1), pin.group(2))
                    for pin in re.finditer(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(((?:[^()]|\([^()]*\))*)\)", match.group(3)))
        yield match.group(1), match.group(2), pins


def judged_nets(top_text, switched):
    text = strip_comments(module_body(top_text, "ite_top") or "")
    widths = {}
    for match in re.finditer(r"\b(?:wire|input|output)\s+\[(\d+):(\d+)\]\s+([^;]+);", text):
        for name in match.group(3).split(","):
            widths[name.strip().lstrip("\\")] = (int(match.group(1)), int(match.group(2)))

    constants = {"'constant"}
    cells = list(cell_instances(text))
    for master, name, pins in cells:
        if master == "sg13g2_tiehi" and "L_HI" in pins:
            constants.update(net_bits(pins["L_HI"], widths))

    judged = set()
    readers = 0
    registers = 0
    for master, name, pins in cells:
        if master == SLICE or not master.startswith("sg13g2_"):
            continue
        outputs = [pin for pin in pins if pin in CELL_OUTPUTS]
        inputs = [pin for pin in pins if pin not in CELL_OUTPUTS]
        reads_switched = any(bit in switched for pin in inputs for bit in net_bits(pins[pin], widths))
        if reads_switched and not REPEATER.match(master):
            readers += 1
            for pin in outputs:
                judged.update(net_bits(pins[pin], widths))
        if FLIP_FLOP.match(master):
            reset = pins.get("RESET_B", pins.get("SET_B"))
            reset_bits = net_bits(reset, widths) if reset else []
            if reset_bits and not all(bit in constants for bit in reset_bits):
                registers += 1
                for pin in outputs:
                    judged.update(net_bits(pins[pin], widths))

    ports = 0
    for match in re.finditer(r"\boutput\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", text):
        for name in match.group(3).split(","):
            name = name.strip().lstrip("\\")
            if match.group(1):
                judged.update(split_bits(name + "[%s:%s]" % (match.group(1), match.group(2)), {}))
            else:
                judged.add(name)
            ports += 1
    return sorted(judged - switched), readers, registers, ports


# ===========================================================================
# Main
# ===========================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice", required=True, help="slice gate netlist")
    parser.add_argument("--top", help="top gate netlist")
    parser.add_argument("--out", help="joined netlist")
    parser.add_argument("--nets", help="JSON file of the nets on slice outputs, by instance")
    parser.add_argument("--stub", help="write an empty ite_slice with the slice's ports, and stop")
    parser.add_argument("--switched", help="file of the nets of slices 2 and 3, before the clamps")
    parser.add_argument("--judged", help="file of the nets judged while slices 2 and 3 are off")
    args = parser.parse_args()

    with open(args.slice) as source:
        slice_text = source.read()
    names = module_names(slice_text)
    if SLICE not in names:
        print("ERROR %s defines no module %s" % (args.slice, SLICE))
        return 2

    # Stub for flattening a hierarchical top netlist
    if args.stub:
        body = module_body(strip_comments(slice_text), SLICE)
        header = re.match(r"module\s+" + SLICE + r"\s*\((.*?)\)\s*;", body, re.S).group(1)
        declarations = re.findall(r"^\s*((?:input|output)\b[^;]*;)", body, re.M)
        with open(args.stub, "w") as stub:
            stub.write("(* blackbox *)\nmodule %s(%s);\n" % (SLICE, " ".join(header.split())))
            stub.write("\n".join("    " + declaration for declaration in declarations))
            stub.write("\nendmodule\n")
        print("INFO stub of %s with %d port declarations" % (SLICE, len(declarations)))
        return 0
    if not args.out:
        print("ERROR --out is needed")
        return 2
    slice_text, count = rename_modules(slice_text, names)
    print("INFO slice netlist: %d modules, %d renamed with %s" % (len(names), count, PREFIX))

    top_text = ""
    if args.top:
        with open(args.top) as source:
            top_text = source.read()
        top_names = module_names(top_text)
        if "ite_top" not in top_names:
            print("ERROR %s defines no module ite_top" % args.top)
            return 2
        if set(top_names) - {"ite_top", SLICE}:
            print("ERROR the top netlist is not flat: %s" % ", ".join(sorted(set(top_names) - {"ite_top", SLICE})[:5]))
            return 2
        top_text, dropped = drop_module(top_text, SLICE)
        print("INFO top netlist: %d modules, %d stub of %s dropped" % (len(top_names), dropped, SLICE))

        outputs = output_ports(slice_text)
        if not outputs:
            print("ERROR no output ports found on %s" % SLICE)
            return 2
        instances = slice_outputs(top_text, outputs)
        if len(instances) != 4:
            print("ERROR %d instances of %s in the top netlist, 4 expected" % (len(instances), SLICE))
            return 2
        for instance, nets in sorted(instances.items()):
            cone = repeater_cone(top_text, [net.lstrip("\\") for net in nets])
            print("INFO %s: %d nets on output ports, %d more behind buffers and assignments" % (instance, len(nets), len(cone) - len(nets)))
            instances[instance] = cone
        if args.nets:
            with open(args.nets, "w") as listing:
                json.dump(instances, listing, indent=1)

        # Slices 2 and 3 by the index in their instance names
        powered = [name for name in instances if re.search(r"(^|[^0-9])[23]([^0-9]|$)", name)]
        if len(powered) != 2:
            print("ERROR no two instances of %s with 2 and 3 in their names: %s" % (SLICE, ", ".join(sorted(instances))))
            return 2
        switched = set(net for name in powered for net in instances[name])
        judged, readers, registers, ports = judged_nets(top_text, switched)
        print("INFO switched nets of %s: %d" % (" and ".join(sorted(powered)), len(switched)))
        print("INFO judged: outputs of %d cells that read switched nets, %d registers with a reset, %d output ports"
              % (readers, registers, ports))
        if readers == 0 or registers == 0:
            print("ERROR no clamp or no register with a reset found in the top netlist")
            return 2
        if args.switched:
            with open(args.switched, "w") as listing:
                listing.write("\n".join(sorted(switched)) + "\n")
        if args.judged:
            with open(args.judged, "w") as listing:
                listing.write("\n".join(judged) + "\n")

    with open(args.out, "w") as joined:
        joined.write(top_text)
        joined.write(slice_text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
