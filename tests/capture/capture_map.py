#!/usr/bin/env python3
"""Usage: tests/capture/capture_map.py NETLIST FOLD_TABLE CHAIN_REPORT MAP

The chains are traced here flop by flop, and their lengths and ends must agree with the report that
scripts/scan_chains.py wrote for the same netlist.
"""
import csv
import re
import sys

SCAN_FLOP = re.compile(r"sg13g2_sdfrbpq_\d+$")
REPEATER = re.compile(r"sg13g2_(buf|dlygate4sd[123])_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
CLOCK_GATE = re.compile(r"sg13g2_slgcp_\d+$")
INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\{[^{}]*\}|\\\S+\s|[^()\s]+)\s*\)")
OUTPUTS = ("X", "Y", "Q", "GCLK", "L_HI", "L_LO")

# FUNCTIONAL INPUT PINS OF A MACRO
# Index order of the testbench's pin vector, lowest bit first.
PIN_NAMES = ["A_MEN", "A_WEN", "A_REN", "A_DLY"] + [f"A_ADDR[{i}]" for i in range(8)] \
    + [f"A_DIN[{i}]" for i in range(48)] + [f"A_BM[{i}]" for i in range(48)] + ["A_BIST_EN"]
PIN_INDEX = {name: index for index, name in enumerate(PIN_NAMES)}


def plain(name):
    return name[1:] if name.startswith("\\") else name


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


def bus_bits(pin, net):
    """Macro pin connections by bit name; a bus is written MSB first."""
    if not net.startswith("{"):
        return {pin: net.strip()}
    items = [item.strip() for item in net.strip("{}").split(",")]
    width = len(items)
    return {f"{pin}[{width - 1 - position}]": item for position, item in enumerate(items)}


def read_netlist(path):
    cells = {}
    for match in INSTANCE.finditer(open(path).read()):
        cell, instance, body = match.group(1), plain(match.group(2).strip()), match.group(3)
        pins = {}
        for pin, net in PIN.findall(body):
            pins.update(bus_bits(pin, net))
        cells[instance] = (cell, {pin: net.strip() for pin, net in pins.items()})
    return cells


def trace_chains(cells):
    readers = {}
    for instance, (cell, pins) in cells.items():
        if SCAN_FLOP.match(cell):
            readers.setdefault(pins["SCD"], []).append(instance)
        elif REPEATER.match(cell) or INVERTER.match(cell):
            readers.setdefault(pins["A"], []).append(instance)

    def next_flop(net, after):
        found = []
        stack = [(net, False)]
        while stack:
            current, inverted = stack.pop()
            for instance in readers.get(current, []):
                cell, pins = cells[instance]
                if SCAN_FLOP.match(cell):
                    found.append((instance, inverted))
                else:
                    stack.append((pins.get("X", pins.get("Y")), inverted != bool(INVERTER.match(cell))))
        if len(found) > 1 or any(inverted for _, inverted in found):
            raise SystemExit(f"FAIL chain forks or inverts after {after}")
        return found[0][0] if found else None

    chains = []
    for index in range(9):
        chain = []
        flop = next_flop(f"scan_in[{index}]", f"scan_in[{index}]")
        while flop is not None:
            if flop in chain:
                raise SystemExit(f"FAIL chain {index} loops at {flop}")
            chain.append(flop)
            flop = next_flop(cells[flop][1]["Q"], flop)
        chains.append(chain)
    return chains


def driver_map(cells):
    drivers = {}
    for instance, (cell, pins) in cells.items():
        for pin in OUTPUTS:
            if pin in pins:
                drivers[pins[pin]] = instance
    return drivers


def trace_back(net, drivers, cells, stop, what):
    """The driver of a net through buffers and inverters, with the number of inversions on the way."""
    inversions = 0
    while True:
        instance = drivers.get(net)
        if instance is None:
            raise SystemExit(f"FAIL {what}: net {net} has no driver")
        cell, pins = cells[instance]
        if stop.match(cell):
            return instance, inversions
        if REPEATER.match(cell) or INVERTER.match(cell):
            inversions += bool(INVERTER.match(cell))
            net = pins["A"]
            continue
        raise SystemExit(f"FAIL {what}: net {net} is driven by {cell} {instance}")


def check_chain_report(chains, report_path):
    expected = {}
    for line in open(report_path):
        fields = line.split()
        if fields[:1] == ["chain"]:
            expected[int(fields[1])] = (int(fields[2]), plain(fields[3]), plain(fields[4]))
    for index, chain in enumerate(chains):
        if expected.get(index) != (len(chain), chain[0], chain[-1]):
            raise SystemExit(f"FAIL chain {index} traced as {len(chain)} flops from {chain[0]} to {chain[-1]}, "
                             f"the chain report gives {expected.get(index)}")


def main(netlist_path, table_path, report_path, map_path):
    cells = read_netlist(netlist_path)
    chains = trace_chains(cells)
    check_chain_report(chains, report_path)
    place = {flop: (index, position) for index, chain in enumerate(chains) for position, flop in enumerate(chain)}
    drivers = driver_map(cells)

    # FOLD TABLE
    with open(table_path) as table:
        rows = list(csv.DictReader((line for line in table if not line.startswith("#")), delimiter="\t"))
    macros = sorted({(int(row["macro_number"]), row["macro"]) for row in rows})
    if [number for number, _ in macros] != list(range(len(macros))):
        raise SystemExit(f"FAIL macro numbers of the fold table are {[number for number, _ in macros]}")

    macro_lines = []
    pin_rows = []
    for number, macro in macros:
        if macro not in cells:
            raise SystemExit(f"FAIL macro {macro} is not in the netlist")
        macro_pins = cells[macro][1]

        # every functional input pin in exactly one row
        owner = {}
        for row_index, row in enumerate(rows):
            if int(row["macro_number"]) != number:
                continue
            members = row["pins"].split(",")
            if row["pin"] not in members:
                raise SystemExit(f"FAIL {macro} row {row_index}: {row['pin']} is not among its pins")
            for pin in members:
                if pin not in PIN_INDEX or pin in owner:
                    raise SystemExit(f"FAIL {macro}: pin {pin} is unknown or in two rows")
                owner[pin] = row_index
                if plain(macro_pins.get(pin, "")) != row["net"]:
                    raise SystemExit(f"FAIL {macro}: pin {pin} is on {macro_pins.get(pin)} in the netlist, "
                                     f"on {row['net']} in the fold table")
        missing = [pin for pin in PIN_NAMES if pin not in owner]
        if missing:
            raise SystemExit(f"FAIL {macro}: the fold table leaves out {missing[:4]}")
        pin_rows.append([owner[pin] for pin in PIN_NAMES])

        # read register, its gate and the gate's enable flop
        wrapper = macro.rsplit(".", 1)[0]
        register = {}
        for instance in cells:
            found = re.fullmatch(re.escape(wrapper) + r"\.read_data\[(\d+)\]\$_DFF_P_", instance)
            if found:
                register[int(found.group(1))] = instance
        if sorted(register) != list(range(48)):
            raise SystemExit(f"FAIL {wrapper}: read register flops {sorted(register)}")
        gates = set()
        for bit, flop in register.items():
            if flop not in place:
                raise SystemExit(f"FAIL {flop} lies in no chain")
            gate, inversions = trace_back(cells[flop][1]["CLK"], drivers, cells, CLOCK_GATE, f"clock of {flop}")
            if inversions % 2:
                raise SystemExit(f"FAIL the clock of {flop} is inverted")
            gates.add(gate)
        if len(gates) != 1:
            raise SystemExit(f"FAIL {wrapper}: read register clocked by {sorted(gates)}")
        gate = gates.pop()
        enable, inversions = trace_back(cells[gate][1]["GATE"], drivers, cells, SCAN_FLOP, f"enable of {gate}")
        if enable not in place:
            raise SystemExit(f"FAIL enable flop {enable} lies in no chain")
        macro_lines.append((number, macro, register, gate, enable, inversions % 2))

    # INCLUDE FILE
    lines = []
    lines.append(f"// Written by tests/capture/capture_map.py from {netlist_path} and {table_path}.")
    lines.append(f"localparam int CHAINS = {len(chains)};")
    lines.append(f"localparam int LONGEST = {max(len(chain) for chain in chains)};")
    lines.append(f"localparam int MACROS = {len(macros)};")
    lines.append(f"localparam int PINS = {len(PIN_NAMES)};")
    lines.append(f"localparam int ROWS = {len(rows)};")
    lines.append(f"localparam int chain_length [CHAINS] = '{{{', '.join(str(len(chain)) for chain in chains)}}};")
    lines.append(f"localparam string macro_name [MACROS] = '{{{', '.join(chr(34) + m + chr(34) for _, m in macros)}}};")
    lines.append(f"localparam string pin_name [PINS] = '{{{', '.join(chr(34) + p + chr(34) for p in PIN_NAMES)}}};")

    def constant_array(name, values, kind="int"):
        lines.append(f"localparam {kind} {name} = '{{{', '.join(values)}}};")

    constant_array("read_chain [MACROS][48]", ["'{" + ", ".join(str(place[m[2][b]][0]) for b in range(48)) + "}"
                                      for m in macro_lines])
    constant_array("read_position [MACROS][48]", ["'{" + ", ".join(str(place[m[2][b]][1]) for b in range(48)) + "}"
                                         for m in macro_lines])
    constant_array("enable_chain [MACROS]", [str(place[m[4]][0]) for m in macro_lines])
    constant_array("enable_position [MACROS]", [str(place[m[4]][1]) for m in macro_lines])
    constant_array("enable_inverted [MACROS]", [str(m[5]) for m in macro_lines])
    constant_array("enable_name [MACROS]", [chr(34) + m[4] + chr(34) for m in macro_lines], "string")
    constant_array("pin_row [MACROS][PINS]", ["'{" + ", ".join(str(r) for r in macro_rows) + "}" for macro_rows in pin_rows])
    constant_array("row_macro [ROWS]", [row["macro_number"] for row in rows])
    constant_array("row_bit [ROWS]", [row["bit"] for row in rows])
    constant_array("row_pin [ROWS]", [str(PIN_INDEX[row["pin"]]) for row in rows])
    # The collar holds its test enable low while scan_mode is 1, so that net is a constant 0 here, as a tie is.
    constants = {"1'b1": "1", "1'b0": "0", "bist_enable": "0"}
    constant_array("row_tie [ROWS]", [constants.get(row["term"], "-1") for row in rows])
    constant_array("row_net [ROWS]", [chr(34) + row["net"] + chr(34) for row in rows], "string")

    # pin values and gated clocks by hierarchical reference
    lines.append("")
    lines.append("function automatic void sample_pins(ref logic [PINS-1:0] value [MACROS]);")
    for number, macro, *_ in macro_lines:
        path = f"dut.{escaped(macro)}"
        parts = [f"{path}.A_BIST_EN", f"{path}.A_BM", f"{path}.A_DIN", f"{path}.A_ADDR", f"{path}.A_DLY", f"{path}.A_REN",
                 f"{path}.A_WEN", f"{path}.A_MEN"]
        lines.append(f"    value[{number}] = {{{', '.join(parts)}}};")
    lines.append("endfunction")
    lines.append("")
    lines.append("int gated_pulses [MACROS] = '{default: 0};")
    for number, macro, register, gate, enable, inverted in macro_lines:
        clock = cells[gate][1]["GCLK"]
        lines.append(f"always @(posedge dut.{escaped(plain(clock))}) gated_pulses[{number}]++;")

    with open(map_path, "w") as output:
        output.write("\n".join(lines) + "\n")
    for number, macro, register, gate, enable, inverted in macro_lines:
        print(f"macro {number} {macro}: read register in chains {sorted({place[f][0] for f in register.values()})}, "
              f"gate {gate}, enable {enable}{' inverted' if inverted else ''} at chain {place[enable][0]} "
              f"position {place[enable][1]}")
    print(f"chains {[len(chain) for chain in chains]}, fold table rows {len(rows)}")


if __name__ == "__main__":
    if len(sys.argv) != 5:
        raise SystemExit(__doc__)
    main(*sys.argv[1:])
