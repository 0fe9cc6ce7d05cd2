#!/usr/bin/env python3
"""Usage: tests/xprop/xprop_probes.py NETLIST BENCH INCLUDE

Each enable that the bench probes in the RTL is found in the netlist at the pin it drives: a clock gate
wrapper's enable at the GATE pin of its cell, and an SRAM's A_BIST_EN at the macro's own pin. Every clock
gate and macro of the netlist must be among them.
"""
import re
import sys

CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\d+$")
MACRO = re.compile(r"RM_IHPSG13_\w+$")
INSTANCE = re.compile(r"^\s*(sg13g2_s?lgcp_\d+|RM_IHPSG13_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)")
PROBE_LIST = re.compile(r"wire\s*\[(\d+):0\]\s*(\w+)\s*=\s*\{(.*?)\};", re.S)

# RTL probe to netlist instance and pin, by list
TARGETS = {
    "gate_enables": (".enable", ".u_cell", "GATE", CLOCK_GATE, "clock gate"),
    "test_enables": (".A_BIST_EN", "", "A_BIST_EN", MACRO, "macro"),
}


def plain(name):
    return name[1:].strip() if name.startswith("\\") else name.strip()


def reference(net):
    """The net as the bench reaches it: a constant stays as it is, an escaped name keeps its closing space."""
    if re.fullmatch(r"\d*'[bh][01xzXZ]+", net):
        return net
    if net.startswith("\\"):
        return f"dut.{net} "
    return f"dut.{net}"


def read_netlist(path):
    cells = {}
    for match in INSTANCE.finditer(open(path).read()):
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        cells[plain(match.group(2))] = (match.group(1), pins)
    return cells


def read_bench(path):
    lists = {}
    for width, name, body in PROBE_LIST.findall(open(path).read()):
        if name not in TARGETS:
            continue
        probes = [item.strip() for item in body.split(",")]
        if len(probes) != int(width) + 1:
            raise SystemExit(f"FAIL bench list {name} is {int(width) + 1} bits wide and holds {len(probes)} probes")
        lists[name] = probes
    missing = sorted(set(TARGETS) - set(lists))
    if missing:
        raise SystemExit(f"FAIL bench {path} has no RTL list {missing}")
    return lists


def main(netlist_path, bench_path, include_path):
    cells = read_netlist(netlist_path)
    lists = read_bench(bench_path)

    lines = [f"// Written by tests/xprop/xprop_probes.py from {netlist_path}.", ""]
    for name, probes in lists.items():
        suffix, child, pin, kind, label = TARGETS[name]
        found = set()
        nets = []
        for probe in probes:
            if not (probe.startswith("dut.") and probe.endswith(suffix)):
                raise SystemExit(f"FAIL bench list {name}: probe {probe} is not dut.<path>{suffix}")
            instance = probe[len("dut."):len(probe) - len(suffix)] + child
            if instance not in cells or not kind.match(cells[instance][0]):
                raise SystemExit(f"FAIL {name}: {probe} has no {label} {instance} in the netlist")
            net = cells[instance][1].get(pin, "")
            if not net:
                raise SystemExit(f"FAIL {name}: pin {pin} of {instance} is not connected")
            found.add(instance)
            nets.append((reference(net), instance))
            print(f"{name} {instance} {pin} {plain(net)}")

        unchecked = sorted(instance for instance, (cell, _) in cells.items() if kind.match(cell) and instance not in found)
        if unchecked:
            raise SystemExit(f"FAIL {name}: {len(unchecked)} {label} instances of the netlist have no RTL probe, "
                             f"first {unchecked[0]}")
        print(f"{name}: {len(nets)} probes, {len({net for net, _ in nets})} distinct nets")

        lines.append(f"wire [{len(nets) - 1}:0] {name} = {{")
        for index, (net, instance) in enumerate(nets):
            separator = "," if index < len(nets) - 1 else " "
            lines.append(f"    {net}{separator}  // bit {len(nets) - 1 - index} {instance}")
        lines.append("};")
        lines.append("")

    with open(include_path, "w") as output:
        output.write("\n".join(lines))


if __name__ == "__main__":
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    main(*sys.argv[1:])
