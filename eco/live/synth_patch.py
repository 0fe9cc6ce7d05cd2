"""Adds the LIVE_ENABLE ECO's register and gates to release 1.3's synthesized netlist.

Usage: python3 eco/live/synth_patch.py SYNTH.v CELLS.tsv PATCHED.v

The cells, their sources and the pins that they take over come from the table that the layout stage reads.
The register is the plain flop that synthesis would give; scan is added in the layout only.
"""
import re
import sys

CUT = r"u_window_control.live_cut$_DFF_PP0_"
CUT_MASTER = "sg13g2_dfrbpq_1"
NEIGHBOUR = r"u_window_control.live_open$_DFFE_PP0P_"
OUTPUTS = {"sg13g2_and2_1": "X", "sg13g2_and4_1": "X", "sg13g2_or2_1": "X", "sg13g2_nor2b_1": "Y"}
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)", re.S)


def escaped(name):
    return "\\" + name + " " if re.search(r"[^\w]", name) else name


def find_cell(text, name):
    match = re.search(r"\n\s*\w+\s+" + re.escape(escaped(name)).replace(r"\ ", r"\s*") + r"\s*\((.*?)\);", text, re.S)
    if not match:
        sys.exit(f"{name} is not in the synthesized netlist")
    return match


def pin_net(text, path):
    name, pin = path.rsplit("/", 1)
    pins = dict(PIN.findall(find_cell(text, name).group(1)))
    if pin not in pins:
        sys.exit(f"{path} is not a connected pin of the synthesized netlist")
    value = pins[pin].strip()
    return value + " " if value.startswith("\\") else value


def rewire(text, path, net):
    name, pin = path.rsplit("/", 1)
    match = find_cell(text, name)
    body, count = re.subn(r"\." + pin + r"\(\s*[^()]*?\s*\)", f".{pin}({net})", match.group(1), count=1)
    if count != 1:
        sys.exit(f"{path} is not a connected pin of the synthesized netlist")
    return text[:match.start(1)] + body + text[match.end(1):]


def main():
    synth_file, table_file, output_file = sys.argv[1:4]
    text = open(synth_file).read()
    rows = [line.rstrip("\n").split("\t") for line in open(table_file)
            if line.strip() and not line.startswith("#") and not line.startswith("name\t")]

    sources = {}
    for _, _, inputs, _ in rows:
        for item in inputs.split():
            source = item.split("=", 1)[1]
            if "/" in source and source not in sources:
                sources[source] = pin_net(text, source)

    outputs = {"CUT": "eco_live_cut"}
    cells = []
    wires = ["eco_live_cut"]
    cut_pins = {"Q": "eco_live_cut"}
    for pin in ("CLK", "RESET_B"):
        cut_pins[pin] = pin_net(text, NEIGHBOUR + "/" + pin)
    for name, master, inputs, rewires in rows:
        pins = {}
        for item in inputs.split():
            pin, source = item.split("=", 1)
            pins[pin] = sources.get(source) or outputs.get(source) or sys.exit(f"{name}/{pin}: no source {source}")
        pins[OUTPUTS[master]] = name + "_net"
        outputs[name] = name + "_net"
        wires.append(name + "_net")
        cells.append(f"  {master} {name} (" + ", ".join(f".{pin}({net})" for pin, net in pins.items()) + ");\n")
        if rewires.startswith("CUT/"):
            cut_pins[rewires.split("/", 1)[1]] = name + "_net"
        elif rewires != "-":
            text = rewire(text, rewires, name + "_net")
    cells.append(f"  {CUT_MASTER} {escaped(CUT)} (" + ", ".join(f".{pin}({net})" for pin, net in cut_pins.items()) + ");\n")

    end = text.rindex("endmodule")
    declarations = "".join(f"  wire {wire};\n" for wire in wires)
    text = text[:end] + declarations + "".join(cells) + text[end:]
    open(output_file, "w").write(text)
    print(f"{len(cells)} cells added to {output_file}")


main()
