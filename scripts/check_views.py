#!/usr/bin/env python3
import os
import re
import sys

TOP = "kampen_ipu"
DIE = (2123.52, 1326.78)
EDGE_TOLERANCE = 0.005
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYER = "TopMetal1"
CHIP_LAYER = "TopMetal2"

# PIN PLAN
# First match wins, as in the flow's pin placement.
EDGES = [
    ("west", r"feat_in_"),
    ("east", r"feat_out_"),
    ("north", r"m_axis_|scan_out"),
    ("south", r"clk$|rst_n$|reg_|imu_|scan_en$|scan_mode$|scan_in"),
]

# CORNERS
# Nominal voltage and temperature that each corner's view must carry, and the capacitance of its SPEF
# against the typical one. Resistance is the same at every corner.
CORNERS = {"slow": (1.08, 125.0), "typ": (1.20, 25.0), "fast": (1.32, -40.0)}
CAPACITANCE_SPREAD = {"slow": 1.12, "typ": 1.0, "fast": 0.88}
SPREAD_TOLERANCE = 0.01

# MODES
# Clock periods in ns, and the ports that case analysis holds, in each mode's SDC. In capture, scan_en is
# timed against both clocks.
# Each speed grade has the three modes, named mode_grade in the hand-off, and differs only in the core period.
GRADES = {"137": 7.30, "150": 6.667}
MODES = {}
for grade, period in GRADES.items():
    MODES["func_" + grade] = ({"clk": period, "reg_clk": 20.0}, {"scan_en": "0", "scan_mode": "0"})
    MODES["shift_" + grade] = ({"clk": 40.0, "reg_clk": 40.0}, {"scan_en": "1", "scan_mode": "1", "rst_n": "1", "reg_rst_n": "1"})
    MODES["capture_" + grade] = ({"clk": 40.0, "reg_clk": 40.0}, {"scan_mode": "1", "rst_n": "1", "reg_rst_n": "1"})
SAMPLE_OUTPUT = "m_axis_tvalid"
SAMPLE_INPUT = "imu_valid"

# PORT CLASSES
CLOCKS = ["clk", "reg_clk"]
RESETS = {"rst_n": ["clk", "reg_clk"], "reg_rst_n": ["reg_clk"]}
MODE_CONTROLS = ["scan_en", "scan_mode"]
REGISTER_PORT = re.compile(r"reg_|scan_in\[8\]$|scan_out\[8\]$")

# INPUT BUDGETS AT THE SLOW CORNER
SETUP_UNCERTAINTY = 0.22
BUDGETS = [
    ("IMU", re.compile(r"imu_valid$|imu_data\["), 2.9),
    ("AXI4-Stream", re.compile(r"m_axis_tready$"), 3.65),
    ("feature", re.compile(r"feat_in_valid$|feat_in_data\["), 3.3),
]

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
REPEATER = re.compile(r"sg13g2_(buf|dlygate4sd[123])_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+$")


class Report:
    def __init__(self, path):
        self.output = open(path, "w")
        self.failures = 0

    def line(self, text):
        print(text)
        self.output.write(text + "\n")

    def result(self, passed, text):
        self.line(("PASS " if passed else "FAIL ") + text)
        if not passed:
            self.failures += 1
        return passed


def bit_key(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


# NETLIST
class Netlist:
    def __init__(self, path):
        text = open(path).read()
        header = re.search(r"\bmodule\s+%s\s*\((.*?)\);" % TOP, text, re.S)
        if not header:
            raise ValueError("no module %s" % TOP)
        self.ports = {}
        for direction, msb, lsb, names in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", text, re.M):
            for name in names.split(","):
                name = name.strip()
                if msb:
                    for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                        self.ports["%s[%d]" % (name, bit)] = direction
                else:
                    self.ports[name] = direction
        declared = [name.strip() for name in header.group(1).split(",")]
        missing = [name for name in declared if not any(bit_key(port)[0] == name for port in self.ports)]
        if missing:
            raise ValueError("ports without a direction: %s" % " ".join(missing))

        self.cells = {}
        self.readers = {}
        self.drivers = {}
        self.outputs = {}
        self.inputs = {}
        for cell, instance, body in re.findall(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
            instance = instance.strip()
            self.cells[instance] = cell
            for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)", body):
                net = net.strip()
                if pin in OUTPUT_PINS or pin.startswith("A_DOUT"):
                    self.drivers.setdefault(net, []).append((instance, pin))
                    self.outputs.setdefault(instance, []).append(net)
                else:
                    self.readers.setdefault(net, []).append((instance, pin))
                    self.inputs.setdefault(instance, {})[pin] = net
        for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+?)\s*;", text, re.M):
            self.drivers.setdefault(left, []).append(("assign", right))
            self.readers.setdefault(right, []).append(("assign", left))
        if not self.cells:
            raise ValueError("no cell instances")

    def forward(self, net, depth=100, inverted=False):
        """Cell pins that a net reaches through repeaters, inverters and assigns, with the polarity there."""
        found = []
        for instance, pin in self.readers.get(net, []):
            if instance == "assign":
                found += self.forward(pin, depth - 1, inverted) if depth else []
            elif REPEATER.match(self.cells[instance]) or INVERTER.match(self.cells[instance]):
                flip = inverted != bool(INVERTER.match(self.cells[instance]))
                for output in self.outputs.get(instance, []) if depth else []:
                    found += self.forward(output, depth - 1, flip)
            else:
                found.append((instance, self.cells[instance], pin, inverted))
        return found

    def backward(self, net, depth=100):
        """The one cell pin that drives a net, behind repeaters and assigns."""
        entries = self.drivers.get(net, [])
        if len(entries) != 1 or not depth:
            return None
        instance, pin = entries[0]
        if instance == "assign":
            return self.backward(pin, depth - 1)
        if REPEATER.match(self.cells[instance]):
            source = self.inputs.get(instance, {}).get("A")
            return self.backward(source, depth - 1) if source else None
        return (instance, self.cells[instance], pin)


def check_netlist(report, path):
    report.line("netlist %s" % path)
    netlist = Netlist(path)
    ports = netlist.ports
    report.line("  %d ports, %d cell instances" % (len(ports), len(netlist.cells)))

    wanted = ["scan_en", "scan_mode"] + ["scan_in[%d]" % bit for bit in range(9)] + ["scan_out[%d]" % bit for bit in range(9)]
    absent = [name for name in wanted if name not in ports]
    report.result(not absent, "scan ports scan_en, scan_mode, scan_in[8:0], scan_out[8:0] present%s" % (
        ": missing " + " ".join(absent) if absent else ""))

    flops = {instance for instance, cell in netlist.cells.items() if SCAN_FLOP.match(cell)}
    enables = [load for load in netlist.forward("scan_en") if load[2] == "SCE" and not load[3]]
    flop_enables = {load[0] for load in enables if load[0] in flops}
    report.result(len(flop_enables) == len(flops) > 0, "scan_en reaches the SCE pin of %d of %d scan flops, and %d clock gates" % (
        len(flop_enables), len(flops), len(enables) - len(flop_enables)))
    mode_loads = [load for load in netlist.forward("scan_mode") if not load[1].startswith("sg13g2_antenna")]
    report.result(bool(mode_loads), "scan_mode reaches %d cell inputs (%s)" % (
        len(mode_loads), ", ".join(sorted({"%s/%s" % (load[1], load[2]) for load in mode_loads}))))

    cut = []
    for bit in range(9):
        first = [load for load in netlist.forward("scan_in[%d]" % bit) if SCAN_FLOP.match(load[1]) and load[2] == "SCD"]
        last = netlist.backward("scan_out[%d]" % bit)
        if len(first) != 1:
            cut.append("scan_in[%d] reaches %d scan data pins" % (bit, len(first)))
        if last is None or not SCAN_FLOP.match(last[1]) or last[2] != "Q":
            cut.append("scan_out[%d] is not driven by a scan flop" % bit)
    report.result(not cut, "each scan_in reaches one scan flop's SCD, each scan_out is driven by a scan flop's Q%s"
                  % (": " + "; ".join(cut) if cut else ""))
    return ports


# LEF
def read_lef(path):
    macro = None
    size = None
    pins = {}
    obstructions = {}
    pin = None
    section = None
    layer = None
    for number, raw in enumerate(open(path), 1):
        words = raw.split("#")[0].replace(";", " ; ").split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "MACRO":
            if macro is not None:
                raise ValueError("line %d: a second MACRO %s" % (number, words[1]))
            macro = words[1]
        elif macro is None:
            continue
        elif keyword == "SIZE" and pin is None and section is None:
            size = (float(words[1]), float(words[3]))
        elif keyword == "PIN":
            pin = words[1]
            pins[pin] = {"direction": None, "use": None, "shapes": []}
        elif keyword == "OBS":
            section = "obs"
        elif keyword == "PORT":
            section = "port"
        elif keyword == "LAYER" and section:
            layer = words[1]
        elif keyword == "RECT" and section:
            box = tuple(float(value) for value in words[1:5])
            if len(box) != 4:
                raise ValueError("line %d: RECT without four numbers" % number)
            if section == "port":
                pins[pin]["shapes"].append((layer, box))
            else:
                obstructions.setdefault(layer, []).append(box)
        elif keyword in ("DIRECTION", "USE") and pin and section is None:
            pins[pin][keyword.lower()] = words[1]
        elif keyword == "END":
            if section:
                section = None
                layer = None
            elif pin and len(words) > 1 and words[1] == pin:
                pin = None
            elif len(words) > 1 and words[1] == macro:
                break
    if macro != TOP or size is None:
        raise ValueError("no MACRO %s with a SIZE" % TOP)
    return size, pins, obstructions


def edge_of(shapes, size):
    edges = set()
    for layer, (x0, y0, x1, y1) in shapes:
        if x0 <= EDGE_TOLERANCE:
            edges.add("west")
        elif x1 >= size[0] - EDGE_TOLERANCE:
            edges.add("east")
        elif y0 <= EDGE_TOLERANCE:
            edges.add("south")
        elif y1 >= size[1] - EDGE_TOLERANCE:
            edges.add("north")
        else:
            edges.add("inside")
    return edges


def centre(shapes):
    x0, y0, x1, y1 = shapes[0][1]
    return ((x0 + x1) / 2, (y0 + y1) / 2)


def check_lef(report, path, ports):
    report.line("LEF %s" % path)
    size, pins, obstructions = read_lef(path)
    report.result(abs(size[0] - DIE[0]) < 0.001 and abs(size[1] - DIE[1]) < 0.001,
                  "macro size %.2f x %.2f um, die %.2f x %.2f um" % (size + DIE))

    signal = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    unknown = sorted(set(signal) - set(ports))
    missing = sorted(set(ports) - set(signal))
    report.result(not unknown and not missing, "%d signal pins against %d netlist ports%s" % (
        len(signal), len(ports), "".join([": missing " + " ".join(missing[:5]) if missing else "",
                                           ", unknown " + " ".join(unknown[:5]) if unknown else ""])))

    misplaced = []
    counts = {}
    for name, pin in sorted(signal.items()):
        wanted = next((edge for edge, pattern in EDGES if re.match(pattern, name)), None)
        edges = edge_of(pin["shapes"], size)
        if not pin["shapes"] or edges != {wanted}:
            misplaced.append("%s on %s, planned %s" % (name, "/".join(sorted(edges)) or "nothing", wanted))
        else:
            counts[wanted] = counts.get(wanted, 0) + 1
    report.result(not misplaced, "pin edges: %s%s" % (", ".join("%s %d" % item for item in sorted(counts.items())),
                                                     ": " + "; ".join(misplaced[:5]) if misplaced else ""))

    layers = sorted({layer for pin in signal.values() for layer, box in pin["shapes"]})
    report.result(set(layers) <= set(SIGNAL_LAYERS), "signal pin layers %s" % " ".join(layers))

    # Feature bus order: bit k level on both edges, ascending to the north, valid above bit 127.
    breaks = []
    previous = None
    for bit in range(129):
        west = "feat_in_data[%d]" % bit if bit < 128 else "feat_in_valid"
        east = "feat_out_data[%d]" % bit if bit < 128 else "feat_out_valid"
        if not signal.get(west, {}).get("shapes") or not signal.get(east, {}).get("shapes"):
            breaks.append("%s or %s has no shape" % (west, east))
            break
        west_y = centre(signal[west]["shapes"])[1]
        east_y = centre(signal[east]["shapes"])[1]
        if abs(west_y - east_y) > 0.001:
            breaks.append("%s at y %.3f, %s at y %.3f" % (west, west_y, east, east_y))
        if previous is not None and west_y <= previous:
            breaks.append("%s at y %.3f is not above the bit below" % (west, west_y))
        previous = west_y
    first = centre(signal["feat_in_data[0]"]["shapes"])[1] if "feat_in_data[0]" in signal else 0.0
    report.result(not breaks, "feature bus bit order, y %.3f to %.3f um%s" % (
        first, previous or 0.0, ": " + "; ".join(breaks[:3]) if breaks else ""))

    # Buses on the south and north edges are placed by the pin placer, so their order is only reported.
    for bus in ("imu_data", "reg_addr", "reg_wdata", "reg_rdata", "m_axis_tdata", "scan_in", "scan_out"):
        xs = [centre(pin["shapes"])[0] for name, pin in sorted(signal.items(), key=lambda item: bit_key(item[0]))
              if bit_key(name)[0] == bus and pin["shapes"]]
        ascending = all(a < b for a, b in zip(xs, xs[1:]))
        descending = all(a > b for a, b in zip(xs, xs[1:]))
        report.line("  %-13s %3d pins, x %.2f to %.2f um, %s" % (
            bus, len(xs), min(xs), max(xs), "ascending" if ascending else "descending" if descending else "not in bit order"))

    for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = pins.get(supply)
        supply_layers = sorted({layer for layer, box in pin["shapes"]}) if pin else []
        report.result(bool(pin) and pin["use"] == use and supply_layers == [SUPPLY_LAYER],
                      "supply pin %s, use %s, %d shapes on %s" % (supply, pin["use"] if pin else "none",
                                                                  len(pin["shapes"]) if pin else 0,
                                                                  " ".join(supply_layers) or "no layer"))

    obstruction_layers = sorted(obstructions)
    report.result(all(layer in obstructions for layer in SIGNAL_LAYERS),
                  "obstructions on %s" % " ".join("%s (%d)" % (layer, len(obstructions[layer])) for layer in obstruction_layers))
    chip_shapes = len(obstructions.get(CHIP_LAYER, [])) + sum(
        1 for pin in pins.values() for layer, box in pin["shapes"] if layer == CHIP_LAYER)
    report.result(chip_shapes == 0, "%d shapes on %s" % (chip_shapes, CHIP_LAYER))


# LIBERTY
class Group:
    def __init__(self, kind, argument):
        self.kind = kind
        self.argument = argument.strip().strip('"')
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


STATEMENT = re.compile(r'\s*(?:(\})|([A-Za-z_][\w.]*)\s*\(([^)]*)\)\s*([{;]?)|([A-Za-z_][\w.]*)\s*:\s*("[^"]*"|[^;{}]*?)\s*;)', re.S)


def read_liberty(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    root = Group("file", "")
    stack = [root]
    position = 0
    end = len(text.rstrip())
    while position < end:
        match = STATEMENT.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise ValueError("can't parse near line %d: %s" % (line, text[position:position + 60].strip()))
        position = match.end()
        close, name, argument, opener, attribute, value = match.groups()
        if close:
            stack.pop()
            if not stack:
                raise ValueError("unbalanced brace")
        elif name and opener == "{":
            group = Group(name, argument)
            stack[-1].groups.append(group)
            stack.append(group)
        elif name:
            stack[-1].attributes.setdefault(name, []).append(argument)
        else:
            stack[-1].attributes[attribute] = value.strip('"')
    if len(stack) != 1:
        raise ValueError("unclosed group %s" % stack[-1].kind)
    return root


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", text)]


def liberty_pins(cell):
    pins = {}
    for pin in cell.children("pin"):
        pins[pin.argument] = pin
    for bus in cell.children("bus"):
        for pin in bus.children("pin"):
            name = pin.argument if "[" in pin.argument else "%s[%s]" % (bus.argument, pin.argument)
            pins[name] = pin
    return pins


def check_liberty(report, path, corner, ports):
    report.line("Liberty %s" % path)
    library = read_liberty(path).children("library")
    if len(library) != 1:
        raise ValueError("not one library group")
    library = library[0]
    voltage, temperature = CORNERS[corner]
    nominal = (float(library.attributes.get("nom_voltage", "nan")), float(library.attributes.get("nom_temperature", "nan")))
    report.result(nominal == (voltage, temperature), "%s corner: nominal %.2f V, %.0f C" % ((corner,) + nominal))
    cells = [cell for cell in library.children("cell") if cell.argument == TOP]
    if len(cells) != 1:
        raise ValueError("no cell %s" % TOP)
    pins = liberty_pins(cells[0])

    missing = sorted(set(ports) - set(pins), key=bit_key)
    unknown = sorted(set(pins) - set(ports), key=bit_key)
    report.result(not missing and not unknown, "%d pins against %d netlist ports%s" % (
        len(pins), len(ports), "".join([": missing " + " ".join(missing[:5]) if missing else "",
                                        ", unknown " + " ".join(unknown[:5]) if unknown else ""])))

    faults = []
    counted = {"setup/hold": 0, "clock-to-output": 0}
    setups = {}
    for name in sorted(set(ports) & set(pins), key=bit_key):
        arcs = {(timing.attributes.get("related_pin"), timing.attributes.get("timing_type")): timing
                for timing in pins[name].children("timing")}
        clock = "reg_clk" if REGISTER_PORT.match(name) else "clk"
        if name in CLOCKS:
            if pins[name].attributes.get("clock") != "true" or (name, "minimum_period") not in arcs:
                faults.append("%s is no clock pin with a minimum period" % name)
        elif name in RESETS:
            absent = [related for related in RESETS[name] if (related, "setup_rising") not in arcs]
            if absent:
                faults.append("%s has no setup arc against %s" % (name, " ".join(absent)))
        elif name in MODE_CONTROLS:
            if arcs:
                faults.append("%s has arcs, though the functional mode holds it" % name)
        elif ports[name] == "input":
            if not {(clock, "setup_rising"), (clock, "hold_rising")} <= set(arcs):
                faults.append("%s lacks setup or hold against %s" % (name, clock))
            else:
                counted["setup/hold"] += 1
                setups[name] = max(numbers(" ".join(value for group in arcs[(clock, "setup_rising")].groups
                                                    for value in group.attributes.get("values", []))))
        else:
            if (clock, "rising_edge") not in arcs:
                faults.append("%s lacks clock-to-output against %s" % (name, clock))
            else:
                counted["clock-to-output"] += 1
        other = "clk" if clock == "reg_clk" else "reg_clk"
        if name not in RESETS and any(related == other for related, kind in arcs):
            faults.append("%s has an arc against %s" % (name, other))
    report.result(not faults, "arcs: clk and reg_clk with a minimum period, rst_n and reg_rst_n with setup, "
                  "%d inputs with setup and hold, %d outputs with clock-to-output, %s and %s without arcs "
                  "(held in the functional mode)%s" % (
                      counted["setup/hold"], counted["clock-to-output"], MODE_CONTROLS[0], MODE_CONTROLS[1],
                      ": " + "; ".join(faults[:5]) if faults else ""))

    sample = {}
    for name, kind in ((SAMPLE_OUTPUT, "rising_edge"), (SAMPLE_INPUT, "setup_rising")):
        groups = [timing for timing in pins[name].children("timing") if timing.attributes.get("timing_type") == kind
                  and timing.attributes.get("related_pin") == "clk"] if name in pins else []
        tables = [group for group in groups[0].groups if group.kind in ("cell_rise", "rise_constraint")] if groups else []
        if tables:
            sample[name] = numbers(" ".join(tables[0].attributes.get("values", [])))[0]
            report.line("  sample arc clk to %s (%s, %s, first entry): %.4f ns" % (name, kind, tables[0].kind, sample[name]))

    if corner == "slow":
        for group, pattern, budget in BUDGETS:
            values = {name: value for name, value in setups.items() if pattern.match(name)}
            if not values:
                report.result(False, "%s inputs: no setup values" % group)
                continue
            worst = max(values, key=values.get)
            for grade, period in GRADES.items():
                margin = period - SETUP_UNCERTAINTY - budget - values[worst]
                report.result(margin >= 0, "%s inputs at %s MHz: worst setup %.3f ns (%s) + budget %.2f ns + uncertainty "
                              "%.2f ns = %.3f ns of %.3f ns, margin %.3f ns" % (
                                  group, grade, values[worst], worst, budget, SETUP_UNCERTAINTY,
                                  values[worst] + budget + SETUP_UNCERTAINTY, period, margin))
        insertion = [numbers(" ".join(group.attributes.get("values", [])))
                     for timing in pins["clk"].children("timing") if timing.attributes.get("timing_type") == "max_clock_tree_path"
                     for group in timing.groups] if "clk" in pins else []
        if insertion and all(insertion):
            report.line("  clk insertion in the view (max_clock_tree_path): %.3f to %.3f ns" % (
                min(min(values) for values in insertion), max(max(values) for values in insertion)))
    return sample


# SPEF
def check_spef(report, path):
    design = None
    units = {"*C_UNIT": 1.0, "*R_UNIT": 1.0}
    scale = {"PF": 1.0, "FF": 1e-3, "OHM": 1.0, "KOHM": 1e3}
    nets = 0
    capacitance = 0.0
    resistance = 0.0
    section = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "*D_NET":
            nets += 1
            capacitance += float(words[2])
        elif words[0] in ("*CAP", "*CONN", "*END"):
            section = words[0]
        elif words[0] == "*RES":
            section = "*RES"
        elif section == "*RES" and len(words) == 4:
            resistance += float(words[3])
        elif words[0] == "*DESIGN":
            design = words[1].strip('"')
        elif words[0] in units:
            units[words[0]] = float(words[1]) * scale[words[2].upper()]
    capacitance *= units["*C_UNIT"]
    resistance *= units["*R_UNIT"]
    report.result(design == TOP and nets > 0 and capacitance > 0 and resistance > 0,
                  "SPEF %s: design %s, %d nets, wire capacitance %.3f pF, resistance %.1f kohm" % (
                      path, design, nets, capacitance, resistance / 1e3))
    return {"nets": nets, "capacitance": capacitance, "resistance": resistance}


def check_corner_rc(report, figures):
    if "typ" not in figures:
        return report.result(False, "corner RC: no typical SPEF to compare with")
    typical = figures["typ"]
    for corner in CORNERS:
        if corner == "typ" or corner not in figures:
            continue
        capacitance = figures[corner]["capacitance"] / typical["capacitance"]
        resistance = figures[corner]["resistance"] / typical["resistance"]
        report.result(abs(capacitance - CAPACITANCE_SPREAD[corner]) <= SPREAD_TOLERANCE
                      and abs(resistance - 1.0) <= SPREAD_TOLERANCE and figures[corner]["nets"] == typical["nets"],
                      "corner RC %s against typ: capacitance x%.4f (wanted %.2f), resistance x%.4f (wanted 1.00), "
                      "%d against %d nets" % (corner, capacitance, CAPACITANCE_SPREAD[corner], resistance,
                                              figures[corner]["nets"], typical["nets"]))


def check_corner_order(report, samples):
    values = [samples.get(corner, {}).get(SAMPLE_OUTPUT) for corner in ("slow", "typ", "fast")]
    report.result(None not in values and values[0] > values[1] > values[2],
                  "clk to %s falls from slow to typ to fast: %s" % (
                      SAMPLE_OUTPUT, " > ".join("missing" if value is None else "%.4f ns" % value for value in values)))


# SDC
SDC_COMMANDS = {"current_design", "create_clock", "set_clock_uncertainty", "set_propagated_clock", "set_max_delay",
                "set_false_path", "set_case_analysis", "set_timing_derate", "set_input_delay", "set_output_delay",
                "set_load", "set_driving_cell", "set_max_fanout", "set_max_transition", "set_max_capacitance",
                "set_input_transition", "set_clock_latency", "set_min_delay", "set_multicycle_path",
                "set_disable_timing", "set_clock_groups", "set_units", "set_operating_conditions", "set_wire_load_model"}


def check_sdc(report, path, mode):
    text = open(path).read()
    periods, held = MODES[mode]
    statements = re.sub(r"\\\n", " ", re.sub(r"#[^\n]*", "", text)).split("\n")
    unknown = sorted({line.split()[0] for line in statements if line.split() and line.split()[0] not in SDC_COMMANDS})
    clocks = {name: float(period) for name, period in re.findall(r"create_clock -name (\w+) -period ([\d.]+)", text)}
    cases = {port: value for value, port in re.findall(r"set_case_analysis (\d) \[get_ports \{?([\w\[\]]+?)\}?\]", text)}
    faults = []
    if unknown:
        faults.append("commands %s" % " ".join(unknown))
    if sorted(clocks) != sorted(periods) or any(abs(clocks[name] - periods[name]) > 1e-6 for name in periods):
        faults.append("clocks %s, wanted %s" % (clocks, periods))
    if cases != held:
        faults.append("case analysis %s, wanted %s" % (cases, held))
    if "scan_en" not in held:
        timed = set(re.findall(r"set_input_delay [\d.]+ -clock \[get_clocks \{(\w+)\}\] -max[^\n]*\[get_ports \{scan_en\}\]", text))
        if timed != set(periods):
            faults.append("scan_en timed against %s, wanted %s" % (" ".join(sorted(timed)) or "no clock", " ".join(sorted(periods))))
    report.result(not faults, "SDC %s: %s mode, clocks %s, case analysis %s%s" % (
        path, mode, " ".join("%s %.2f ns" % item for item in sorted(clocks.items())),
        " ".join("%s=%s" % item for item in sorted(cases.items())), ": " + "; ".join(faults) if faults else ""))


def main(folder, report_path):
    report = Report(report_path)
    report.line("hand-off folder %s" % folder)

    def guarded(label, path, check, *arguments):
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            return report.result(False, "%s %s is missing or empty" % (label, path))
        try:
            return check(report, path, *arguments)
        except (ValueError, IndexError, KeyError, OSError) as error:
            return report.result(False, "%s %s can't be read: %s" % (label, path, error))

    ports = guarded("netlist", os.path.join(folder, TOP + ".v"), check_netlist)
    if not isinstance(ports, dict):
        ports = {}
    guarded("LEF", os.path.join(folder, TOP + ".lef"), check_lef, ports)
    samples = {}
    figures = {}
    for corner in CORNERS:
        sample = guarded("Liberty", os.path.join(folder, "%s_%s.lib" % (TOP, corner)), check_liberty, corner, ports)
        if isinstance(sample, dict):
            samples[corner] = sample
        spef = guarded("SPEF", os.path.join(folder, "%s_%s.spef" % (TOP, corner)), check_spef)
        if isinstance(spef, dict):
            figures[corner] = spef
    check_corner_order(report, samples)
    check_corner_rc(report, figures)
    for mode in MODES:
        guarded("SDC", os.path.join(folder, "%s_%s.sdc" % (TOP, mode)), check_sdc, mode)
    gds = os.path.join(folder, TOP + ".gds")
    report.result(os.path.isfile(gds) and os.path.getsize(gds) > 0, "GDS %s present (not read back)" % gds)

    report.line("VIEW CHECK %s" % ("FAIL, %d failures" % report.failures if report.failures else "PASS"))
    report.output.close()
    return 1 if report.failures else 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: scripts/check_views.py HANDOFF_FOLDER REPORT")
    sys.exit(main(*sys.argv[1:]))
