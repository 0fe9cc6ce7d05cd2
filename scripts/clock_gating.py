#!/usr/bin/env python3
import re
import sys

GATE_CELL = "sg13g2_slgcp_1"
MACRO_PREFIX = "RM_"
CLOCKS = ("clk", "reg_clk")
TREE_NAMES = re.compile(r"^(clkbuf_|clkload|sram_clock_tap)")

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()]*?)\s*\)")
STATEMENT = re.compile(r"^\s*(module|input|output|inout|wire|endmodule|assign)\b")
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


class NetlistError(Exception):
    pass


def net_name(text):
    return text.strip().lstrip("\\")


# LIBERTY
def read_liberty(paths):
    """Per cell: output pins, input pins, the clock pin of a flip-flop, and whether it stores."""
    cells = {}
    for path in paths:
        cell = pin = None
        depth = cell_depth = pin_depth = 0
        with open(path) as liberty:
            for line in liberty:
                opened = re.match(r"\s*(cell|pin|bus|ff|latch|statetable)\s*\(\s*\"?([^\"\)]*)\"?\s*\)\s*\{", line)
                if opened:
                    group, name = opened.groups()
                    if group == "cell":
                        cell = {"outputs": set(), "inputs": set(), "clock_pin": None, "storage": False}
                        cells[name] = cell
                        cell_depth = depth + 1
                    elif group in ("pin", "bus") and cell is not None and pin is None:
                        pin = name
                        pin_depth = depth + 1
                    elif group in ("ff", "latch", "statetable") and cell is not None:
                        cell["storage"] = True
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", line)
                if direction and cell is not None and pin is not None:
                    cell["outputs" if direction.group(1) == "output" else "inputs"].add(pin)
                clocked = re.search(r"\bclocked_on\s*:\s*\"?(\w+)", line)
                if clocked and cell is not None:
                    cell["clock_pin"] = clocked.group(1)
                depth += line.count("{") - line.count("}")
                if pin is not None and depth < pin_depth:
                    pin = None
                if cell is not None and depth < cell_depth:
                    cell = None
    if not cells:
        raise NetlistError("no cell in the Liberty files")
    return cells


# NETLIST
def read_netlist(path, cells):
    """Instances as name -> (cell, {pin: net}); every line of the module must be read."""
    text = open(path).read()
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    instances = {}
    position = 0
    for match in INSTANCE.finditer(body):
        skipped = body[position:match.start()]
        for statement in skipped.split(";"):
            if statement.strip() and not STATEMENT.match(statement):
                raise NetlistError(f"unparsed netlist text: {statement.strip()[:120]}")
        position = match.end()
        cell, name = match.group(1), net_name(match.group(2))
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            raise NetlistError(f"unparsed netlist text: {match.group(0)[:120]}")
        if cell not in cells:
            raise NetlistError(f"cell {cell} of {name} is in no Liberty file")
        pins = {pin: net_name(net) for pin, net in PIN.findall(match.group(3))}
        if not pins and (cells[cell]["inputs"] or cells[cell]["outputs"]):
            raise NetlistError(f"no pin read on {name}")
        instances[name] = (cell, pins)
    for statement in body[position:].split(";"):
        if statement.strip() and not STATEMENT.match(statement):
            raise NetlistError(f"unparsed netlist text: {statement.strip()[:120]}")
        if statement.strip().startswith("assign"):
            raise NetlistError(f"assign statements are not traced: {statement.strip()[:120]}")
    if not instances:
        raise NetlistError("no instance in the netlist")
    return instances


def block_of(name):
    """The instance path down to a unit, or to a lane of the MAC array."""
    path = name.split(".")[:-1]
    if not path:
        return "(top)"
    for index, part in enumerate(path):
        if re.match(r"g_lane\[\d+\]$", part):
            return ".".join(path[:index + 1])
    return ".".join(path[:2] if path[0] == "u_preintegrator" else path[:1])


def is_passing(cell):
    return not cell["storage"] and len(cell["inputs"]) == 1 and len(cell["outputs"]) == 1


# CLOCK NETWORK
def trace_clocks(instances, cells):
    """Follow each clock port through buffers, inverters and gates to the clock pins that it reaches."""
    loads = {}
    for name, (cell_name, pins) in instances.items():
        for pin, net in pins.items():
            if pin in cells[cell_name]["inputs"]:
                loads.setdefault(net, []).append((name, pin))

    network = {"tree": {}, "gates": {}, "registers": {}, "macros": {}, "unexpected": []}
    for clock in CLOCKS:
        if clock not in loads:
            raise NetlistError(f"clock port {clock} has no load")
        pending = [(clock, None)]
        seen = set()
        while pending:
            net, gate = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in loads.get(net, []):
                cell_name, pins = instances[name]
                cell = cells[cell_name]
                if cell_name == GATE_CELL and pin == "CLK":
                    if name in network["gates"]:
                        raise NetlistError(f"gate {name} is reached twice")
                    network["gates"][name] = {"clock": clock, "parent": gate, "registers": 0}
                    pending.append((pins["GCLK"], name))
                elif cell_name.startswith(MACRO_PREFIX):
                    network["macros"][name] = (clock, gate)
                elif cell["clock_pin"] == pin:
                    network["registers"][name] = (clock, gate)
                    if gate is not None:
                        network["gates"][gate]["registers"] += 1
                elif cell_name == "sg13g2_antennanp":
                    continue
                elif is_passing(cell):
                    network["tree"][name] = clock
                    output = next(iter(cell["outputs"]))
                    if output in pins:
                        pending.append((pins[output], gate))
                else:
                    network["unexpected"].append(f"{name}/{pin} ({cell_name}) on clock net {net}")
    return network


def read_activity(path):
    activity = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            line = line.rstrip("\n")
            match = ACTIVITY.match(line)
            if match:
                name = match.group(1).replace("\\", "")
                activity[name] = (float(match.group(2)), float(match.group(3)))
            elif not line.startswith(("foreach", "    ", "}")):
                raise NetlistError(f"{path}:{number}: unparsed activity line: {line[:120]}")
    if not activity:
        raise NetlistError(f"no activity in {path}")
    return activity


def main(netlist_path, activity_path, report_path, liberty_paths):
    failures = []
    cells = read_liberty(liberty_paths)
    instances = read_netlist(netlist_path, cells)
    network = trace_clocks(instances, cells)
    activity = read_activity(activity_path)
    failures += network["unexpected"]

    registers = [name for name, (cell, _) in instances.items() if cells[cell]["clock_pin"] and cell != GATE_CELL
                 and not cell.startswith(MACRO_PREFIX)]
    unclocked = [name for name in registers if name not in network["registers"]]
    failures += [f"register {name} is reached from no clock port" for name in unclocked]
    unreached_gates = [name for name, (cell, _) in instances.items() if cell == GATE_CELL and name not in network["gates"]]
    failures += [f"clock gate {name} is reached from no clock port" for name in unreached_gates]
    if not network["gates"]:
        failures.append(f"no {GATE_CELL} in the clock network")

    lines = [f"Clock gating of {netlist_path}, with the enable activity of {activity_path}.", ""]

    # PER CLOCK
    lines.append(f"{'clock':8} {'registers':>9} {'gated':>7} {'free':>7} {'gated_%':>8} {'gates':>6} {'srams':>6} {'tree_cells':>10}")
    total = {"registers": 0, "gated": 0}
    for clock in CLOCKS:
        clocked = [gate for (root, gate) in network["registers"].values() if root == clock]
        gated = sum(1 for gate in clocked if gate is not None)
        gates = sum(1 for gate in network["gates"].values() if gate["clock"] == clock)
        macros = sum(1 for (root, _) in network["macros"].values() if root == clock)
        tree = sum(1 for root in network["tree"].values() if root == clock)
        share = 100.0 * gated / len(clocked) if clocked else 0.0
        lines.append(f"{clock:8} {len(clocked):9d} {gated:7d} {len(clocked) - gated:7d} {share:8.1f} {gates:6d} {macros:6d} {tree:10d}")
        total["registers"] += len(clocked)
        total["gated"] += gated
    lines.append(f"{'total':8} {total['registers']:9d} {total['gated']:7d} {total['registers'] - total['gated']:7d} "
                 f"{100.0 * total['gated'] / max(total['registers'], 1):8.1f}")
    lines.append("")

    # PER GATE
    # The enable duty is the share of the workload's time in which GATE is high. GATE is launched by the
    # gate's own clock and the workload is simulated without delays, so this is the share of that clock's cycles.
    lines.append(f"{'gate':66} {'clock':7} {'registers':>9} {'enable_duty':>11} {'pulses_per_cycle':>16}")
    for name in sorted(network["gates"]):
        gate = network["gates"][name]
        enable = activity.get(f"{name}.GATE")
        clock_rate = activity.get(gate["clock"])
        gated_clock = activity.get(f"{name}.GCLK")
        if enable is None or clock_rate is None or gated_clock is None:
            failures.append(f"no activity for the pins of {name}")
            continue
        pulses = gated_clock[0] / clock_rate[0] if clock_rate[0] else 0.0
        parent = f" (under {gate['parent']})" if gate["parent"] else ""
        lines.append(f"{name + parent:66} {gate['clock']:7} {gate['registers']:9d} {enable[1]:11.5f} {pulses:16.5f}")
        if gate["registers"] == 0:
            failures.append(f"clock gate {name} clocks no register")
    lines.append("")

    # FREE REGISTERS BY BLOCK
    blocks = {}
    for name, (clock, gate) in network["registers"].items():
        block = block_of(name)
        entry = blocks.setdefault((clock, block), [0, 0])
        entry[0 if gate is not None else 1] += 1
    lines.append(f"{'clock':8} {'block':48} {'gated':>7} {'free':>7}")
    for (clock, block), (gated, free) in sorted(blocks.items()):
        lines.append(f"{clock:8} {block:48} {gated:7d} {free:7d}")
    lines.append("")

    # TREE CELLS
    named = sum(1 for name in network["tree"] if TREE_NAMES.match(name))
    lines.append(f"Buffers and inverters on the clock nets: {len(network['tree'])}, of which {named} carry the tree's names "
                 f"(clkbuf_, clkload, sram_clock_tap).")
    for name in sorted(name for name in network["tree"] if not TREE_NAMES.match(name)):
        lines.append(f"    other name on a clock net: {name} ({instances[name][0]})")
    lines.append(f"SRAM clock pins: {len(network['macros'])}, of which {sum(1 for _, gate in network['macros'].values() if gate)} behind a gate.")
    lines.append("")

    for failure in failures:
        lines.append(f"FAIL {failure}")
    lines.append("clock gating: " + ("FAIL" if failures else "PASS"))
    with open(report_path, "w") as report:
        report.write("\n".join(lines) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    if len(sys.argv) < 5:
        sys.exit("usage: clock_gating.py NETLIST ACTIVITY REPORT LIBERTY...")
    try:
        sys.exit(main(sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]))
    except (OSError, NetlistError, ValueError, KeyError) as error:
        print(f"clock gating: FAIL {error}", file=sys.stderr)
        try:
            with open(sys.argv[3], "w") as report:
                report.write(f"FAIL {error}\nclock gating: FAIL\n")
        except OSError:
            pass
        sys.exit(1)
