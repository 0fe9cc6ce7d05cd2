#!/usr/bin/env python3
import json
import os
import re
import sys

from clock_gating import NetlistError, read_liberty, read_netlist, trace_clocks

TOLERANCE = 0.005
MACRO_PREFIX = "RM_"

# First match wins. The SRAM wrappers' own glue logic goes with the unit that owns the wrapper.
UNITS = [
    ("exponential", ["u_preintegrator.u_exponential"]),
    ("delta state", ["u_preintegrator.u_delta_state."]),
    ("MAC lane 0", ["u_preintegrator.u_mac_array.g_lane[0]."]),
    ("MAC lane 1", ["u_preintegrator.u_mac_array.g_lane[1]."]),
    ("MAC lane 2", ["u_preintegrator.u_mac_array.g_lane[2]."]),
    ("sequencer and covariance hub", ["u_preintegrator."]),
    ("ingress", ["u_ingress."]),
    ("register port and file", ["u_register_port.", "u_register_file."]),
    ("window control", ["u_window_control."]),
    ("factor writer and stream master", ["u_factor_writer.", "u_stream."]),
    ("feature pipe", ["u_feature_pipe."]),
]
CLOCK_TREE = "clock tree"
SRAMS = "SRAMs"
OTHER = "other"

OTHER_KINDS = [
    ("repair buffers", re.compile(r"^(rebuffer|fanout|load_slew|max_cap|hold|wire|split)\d+$")),
    ("port buffers", re.compile(r"^(input|output)\d+$")),
    ("logic remapped by repair", re.compile(r"^remap\d+$")),
    ("top-level logic from synthesis", re.compile(r"^_\d+_$")),
    ("reset synchronizers", re.compile(r"^u_reset_(core|reg)\.")),
    ("antenna diodes", re.compile(r"^ANTENNA_\d+$")),
    ("fill cells", re.compile(r"^FILLER_\d+_\d+$")),
]
COLUMNS = ("internal", "switching", "leakage", "total")


def read_instances(path):
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise NetlistError(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise NetlistError(f"{path}:{number}: unparsed line: {line.strip()[:120]}")
            try:
                values = [float(field) * 1e3 for field in fields[2:]]
            except ValueError:
                raise NetlistError(f"{path}:{number}: unparsed line: {line.strip()[:120]}")
            if abs(values[0] + values[1] + values[2] - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
                raise NetlistError(f"{path}:{number}: total is not the sum of its parts")
            rows[fields[0]] = (fields[1], values)
    if not rows:
        raise NetlistError(f"{path}: no instance")
    return rows


def unit_of(name, cell, tree):
    if name in tree:
        return CLOCK_TREE
    if cell.startswith(MACRO_PREFIX):
        return SRAMS
    for unit, prefixes in UNITS:
        if any(name.startswith(prefix) for prefix in prefixes):
            return unit
    return OTHER


def kind_of(name):
    for kind, pattern in OTHER_KINDS:
        if pattern.match(name):
            return kind
    return "unassigned: " + re.sub(r"\d+", "N", name.split(".")[0])


def table(lines, title, sums, counts, grand_total):
    lines.append(f"{title:34} {'cells':>7} {'internal_mW':>12} {'switching_mW':>13} {'leakage_mW':>11} {'total_mW':>9} {'share_%':>8}")
    for key, values in sums:
        share = 100.0 * values[3] / grand_total if grand_total else 0.0
        lines.append(f"{key:34} {counts[key]:7d} {values[0]:12.3f} {values[1]:13.3f} {values[2]:11.4f} {values[3]:9.3f} {share:8.1f}")


def main(signoff_folder, netlist_path, report_path, liberty_paths):
    failures = []
    instances_path = os.path.join(signoff_folder, "power", "instances.tsv")
    summary_path = os.path.join(signoff_folder, "report.json")
    rows = read_instances(instances_path)
    with open(summary_path) as summary:
        figures = json.load(summary)["figures"]
    reference = {column: figures.get(f"{column}_power_mw" if column != "total" else "power_mw") for column in COLUMNS}
    for column, value in reference.items():
        if value is None:
            raise NetlistError(f"{summary_path} has no {column} power figure")

    cells = read_liberty(liberty_paths)
    netlist = read_netlist(netlist_path, cells)
    network = trace_clocks(netlist, cells)
    tree = set(network["tree"]) | set(network["gates"])
    failures += network["unexpected"]

    # Every instance of the netlist must have a row, and every row an instance. Fill cells have no signal pin
    # and may be left out of either.
    def functional(name, cell):
        if cell not in cells:
            raise NetlistError(f"cell {cell} of {name} is in no Liberty file")
        return bool(cells[cell]["inputs"] or cells[cell]["outputs"])

    placed = {name for name, (cell, _) in netlist.items() if functional(name, cell)}
    powered = {name for name, (cell, _) in rows.items() if functional(name, cell)}
    missing = sorted(placed - powered)
    extra = sorted(powered - placed)
    failures += [f"no power row for {name}" for name in missing[:20]]
    failures += [f"power row for {name}, which the netlist lacks" for name in extra[:20]]
    if len(missing) + len(extra) > 40:
        failures.append(f"{len(missing)} instances without a row and {len(extra)} rows without an instance in all")

    units = [unit for unit, _ in UNITS] + [CLOCK_TREE, SRAMS, OTHER]
    sums = {unit: [0.0] * 4 for unit in units}
    counts = {unit: 0 for unit in units}
    other_sums = {}
    other_counts = {}
    for name, (cell, values) in rows.items():
        unit = unit_of(name, cell, tree)
        counts[unit] += 1
        sums[unit] = [total + value for total, value in zip(sums[unit], values)]
        if unit == OTHER:
            kind = kind_of(name)
            other_counts[kind] = other_counts.get(kind, 0) + 1
            other_sums[kind] = [total + value for total, value in zip(other_sums.get(kind, [0.0] * 4), values)]
    for unit in units:
        if counts[unit] == 0:
            failures.append(f"unit {unit} matches no instance")

    grand = [sum(sums[unit][index] for unit in units) for index in range(4)]
    lines = [f"Power by unit at the typical corner, from {instances_path}, with the workload's activity.",
             f"Clock tree cells are traced through the clock nets of {netlist_path}.", ""]
    table(lines, "unit", [(unit, sums[unit]) for unit in units], counts, grand[3])
    lines.append(f"{'sum':34} {sum(counts.values()):7d} {grand[0]:12.3f} {grand[1]:13.3f} {grand[2]:11.4f} {grand[3]:9.3f} {100.0:8.1f}")
    lines.append(f"{'sign-off figure':34} {'':7} {reference['internal']:12.3f} {reference['switching']:13.3f} "
                 f"{reference['leakage']:11.4f} {reference['total']:9.3f}")
    for index, column in enumerate(COLUMNS):
        difference = abs(grand[index] - reference[column])
        if difference > TOLERANCE * abs(reference[column]) and difference > 1e-4:
            failures.append(f"{column} sum {grand[index]:.3f} mW differs from the sign-off's {reference[column]:.3f} mW "
                            f"by more than {100 * TOLERANCE:.1f}%")
    lines.append("")

    lines.append("Other, by kind of instance:")
    table(lines, "kind", sorted(other_sums.items(), key=lambda item: -item[1][3]), other_counts, grand[3])
    lines.append("")

    # Buffers that repair put in are traced back through one another to the cell whose signal they carry.
    drivers = {}
    for name, (cell, pins) in netlist.items():
        for pin, net in pins.items():
            if pin in cells[cell]["outputs"]:
                drivers[net] = name
    buffered = ("repair buffers", "port buffers")

    def origin(name):
        seen = set()
        while kind_of(name) in buffered and name not in seen:
            seen.add(name)
            cell, pins = netlist[name]
            inputs = [net for pin, net in pins.items() if pin in cells[cell]["inputs"]]
            if len(inputs) != 1 or inputs[0] not in drivers:
                return "input ports"
            name = drivers[inputs[0]]
        return unit_of(name, netlist[name][0], tree)

    carried_sums = {}
    carried_counts = {}
    for name, (cell, values) in rows.items():
        if unit_of(name, cell, tree) != OTHER or kind_of(name) not in buffered:
            continue
        unit = origin(name)
        carried_counts[unit] = carried_counts.get(unit, 0) + 1
        carried_sums[unit] = [total + value for total, value in zip(carried_sums.get(unit, [0.0] * 4), values)]
    lines.append("Repair and port buffers, by the unit whose signal they carry:")
    table(lines, "unit", sorted(carried_sums.items(), key=lambda item: -item[1][3]), carried_counts, grand[3])
    lines.append("")

    for failure in failures:
        lines.append(f"FAIL {failure}")
    lines.append("power by unit: " + ("FAIL" if failures else "PASS"))
    with open(report_path, "w") as report:
        report.write("\n".join(lines) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    if len(sys.argv) < 5:
        sys.exit("usage: power_by_unit.py SIGNOFF_FOLDER NETLIST REPORT LIBERTY...")
    try:
        sys.exit(main(sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]))
    except (OSError, NetlistError, ValueError, KeyError) as error:
        print(f"power by unit: FAIL {error}", file=sys.stderr)
        try:
            with open(sys.argv[3], "w") as report:
                report.write(f"FAIL {error}\npower by unit: FAIL\n")
        except OSError:
            pass
        sys.exit(1)
