#!/usr/bin/env python3
"""Check the cloned registers of a layout netlist and fold each copy back into its original.

Usage: scripts/merge_clones.py NETLIST FOLDED REPORT

The clone stage gives each copy (ORIGINAL_copyN) the original's cell and connects every pin but Q and SCD to
the original's nets; later repair and the clock tree may put buffers in front of those pins. For every copy
this script checks that it is a scan flop of the original's kind, and that its D, CLK, RESET_B and SCE pins
reach the same net as the original's through buffers, delay cells and inverter pairs only (each tie cell
counts as its constant). Two such flops load
the same value at every clock edge and are cleared by the same reset, so from the first edge or reset on the
copy holds what the original holds (with scan_en at 0, SCD is not read). The copy can then be taken out and
its loads moved to the original's Q without changing what the netlist does after reset.

FOLDED is the netlist with every copy so folded; it has the registers of the netlist before cloning, and the
equivalence job compares it with that netlist register by register. REPORT lists each copy and the nets that
its pins trace to. Fails on a copy without its original, of another kind, or with a pin that reaches another
net, and on a netlist without copies.
"""
import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\n?", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
COPY = re.compile(r"_copy\d+$")
SCAN_FLOP = re.compile(r"sg13g2_sdfrbpq_\d+$")
PASSING = re.compile(r"sg13g2_(buf|dlygate4sd[123])_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
TRACED = ("D", "CLK", "RESET_B", "SCE")


def main(netlist_path, folded_path, report_path):
    text = open(netlist_path).read()
    instances = {}
    driver = {}
    constant = {}
    for match in INSTANCE.finditer(text):
        cell, name = match.group(1), match.group(2).strip()
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        instances[name] = (cell, pins, match.span())
        if PASSING.match(cell):
            driver[pins["X"]] = (pins["A"], False)
        elif INVERTER.match(cell):
            driver[pins["Y"]] = (pins["A"], True)
        elif cell == "sg13g2_tiehi":
            constant[pins["L_HI"]] = "1'b1"
        elif cell == "sg13g2_tielo":
            constant[pins["L_LO"]] = "1'b0"

    def source(net):
        """The net behind buffers, delay cells and inverter pairs, and whether the path inverts."""
        inverted = False
        seen = set()
        while net in driver and net not in seen:
            seen.add(net)
            net, inverts = driver[net]
            inverted ^= inverts
        return constant.get(net, net), inverted

    copies = sorted(name for name in instances if COPY.search(name))
    if not copies:
        raise SystemExit(f"FAIL {netlist_path} holds no cloned register")
    failures = []
    lines = []
    moves = {}
    for copy in copies:
        original = COPY.sub("", copy)
        if original not in instances:
            failures.append(f"{copy}: no original {original}")
            continue
        copy_cell, copy_pins, _ = instances[copy]
        original_cell, original_pins, _ = instances[original]
        if not (SCAN_FLOP.match(copy_cell) and SCAN_FLOP.match(original_cell)):
            failures.append(f"{copy}: {copy_cell} copies {original_cell}")
            continue
        traced = []
        for pin in TRACED:
            mine = source(copy_pins[pin])
            theirs = source(original_pins[pin])
            if mine != theirs:
                failures.append(f"{copy}: {pin} reaches {mine[0]}{' inverted' if mine[1] else ''}, "
                                f"the original's {theirs[0]}{' inverted' if theirs[1] else ''}")
            traced.append(f"{pin}={mine[0]}{'~' if mine[1] else ''}")
        moves[copy_pins["Q"]] = original_pins["Q"]
        lines.append(f"{copy} {' '.join(traced)}")

    with open(report_path, "w") as report:
        report.write(f"# written by scripts/merge_clones.py from {netlist_path}\n")
        report.writelines(line + "\n" for line in lines)
        for failure in failures:
            report.write(f"FAIL {failure}\n")
        report.write(f"{len(copies)} copies, {len(failures)} failures\n")
    if failures:
        raise SystemExit(f"FAIL {len(failures)} of {len(copies)} copies: {failures[0]}")

    # Take the copies out and move their loads to the originals' outputs.
    spans = sorted(instances[copy][2] for copy in copies)
    kept = []
    position = 0
    for start, end in spans:
        kept.append(text[position:start])
        position = end
    kept.append(text[position:])
    merged = "".join(kept)

    def connect(match):
        net = match.group(2).strip()
        if net not in moves:
            return match.group(0)
        target = moves[net]
        return f".{match.group(1)}({target}{' ' if target.startswith(chr(92)) else ''})"

    merged = PIN.sub(connect, merged)
    open(folded_path, "w").write(merged)
    print(f"{len(copies)} copies checked and folded into their originals")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    main(*sys.argv[1:])
