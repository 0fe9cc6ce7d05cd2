#!/usr/bin/env python3
"""Trace the scan chains of a layout's netlist.

Usage: scripts/scan_chains.py NETLIST REPORT

Starts at each bit of scan_in, follows the net through buffers, delay cells and inverters to the scan data pin (SCD) that
it reaches, and from each flop's Q to the next SCD, until the chain reaches its scan_out bit. Writes one line
a chain in the form of the stitch report, "chain INDEX LENGTH FIRST LAST", so that the scan shift can be
run on a netlist whose chains changed after stitching (cloned registers join the chains in the clone stage).
Fails on a chain that forks, is cut, loops or is inverted, and on a scan flop that no chain reaches.
"""
import re
import sys

SCAN_FLOP = re.compile(r"sg13g2_sdfrbpq_\d+$")
REPEATER = re.compile(r"sg13g2_(buf|dlygate4sd[123])_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def net_name(text):
    return text.strip()


def main(netlist_path, report_path):
    text = open(netlist_path).read()
    # net -> list of (instance, cell, pin) that read it
    readers = {}
    flops = {}
    repeaters = {}
    for match in INSTANCE.finditer(text):
        cell, instance, body = match.group(1), match.group(2).strip(), match.group(3)
        pins = {pin: net_name(net) for pin, net in PIN.findall(body)}
        if SCAN_FLOP.match(cell):
            flops[instance] = pins
            readers.setdefault(pins["SCD"], []).append((instance, cell, "SCD"))
        elif REPEATER.match(cell) or INVERTER.match(cell):
            readers.setdefault(pins["A"], []).append((instance, cell, "A"))
            repeaters[instance] = (pins["X"] if "X" in pins else pins["Y"], INVERTER.match(cell) is not None)

    def next_flop(net, seen):
        """The scan flop whose SCD the net reaches through buffers, delay cells and inverter pairs; None at a
        scan_out port. What is reached through an odd number of inverters is an inverted chain."""
        found = []
        ends = []
        stack = [(net, False)]
        while stack:
            current, inverted = stack.pop()
            if re.fullmatch(r"scan_out\[\d+\]", current):
                ends.append((current, inverted))
            for instance, cell, pin in readers.get(current, []):
                if pin == "SCD":
                    found.append((instance, inverted))
                else:
                    output, inverts = repeaters[instance]
                    stack.append((output, inverted != inverts))
        if len(found) > 1:
            raise SystemExit(f"FAIL chain forks after {seen}: {found[:4]}")
        if any(inverted for _, inverted in found + ends):
            raise SystemExit(f"FAIL chain is inverted after {seen}")
        return (found[0][0] if found else None), [end for end, _ in ends]

    chains = []
    used = set()
    for index in range(9):
        flop, _ = next_flop(f"scan_in[{index}]", f"scan_in[{index}]")
        if flop is None:
            raise SystemExit(f"FAIL scan_in[{index}] reaches no scan flop")
        chain = []
        while flop is not None:
            if flop in used:
                raise SystemExit(f"FAIL chain {index} reaches {flop} a second time")
            used.add(flop)
            chain.append(flop)
            flop, ends = next_flop(flops[flop]["Q"], flop)
            if flop is None and ends != [f"scan_out[{index}]"]:
                raise SystemExit(f"FAIL chain {index} ends at {ends or 'no port'} after {chain[-1]}")
        chains.append(chain)
    missing = sorted(set(flops) - used)
    with open(report_path, "w") as report:
        report.write(f"# written by scripts/scan_chains.py from {netlist_path}\n")
        for index, chain in enumerate(chains):
            report.write(f"chain {index} {len(chain)} {chain[0]} {chain[-1]}\n")
        report.write(f"scan flops {len(flops)}, in chains {len(used)}\n")
    if missing:
        raise SystemExit(f"FAIL {len(missing)} scan flops lie in no chain, such as {missing[:3]}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    main(sys.argv[1], sys.argv[2])
