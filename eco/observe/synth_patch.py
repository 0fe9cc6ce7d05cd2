"""Adds the ECO's fold and multiplexers to release 1.2's synthesized netlist.

Usage: python3 eco/observe/synth_patch.py SYNTH.v FOLD.tsv PATCHED.v

Each read register flop of the six SRAM wrappers takes its D through a multiplexer under scan_mode, whose
other input is the XOR chain of the fold table, built on the nets that the synthesized netlist has on the
table's macro pins. Cell names follow the ECO stage.
"""
import csv
import re
import sys

PIN = re.compile(r"\.(\w+)\(\s*(\{[^{}]*\}|[^()]*?)\s*\)", re.S)


def nets_of(value):
    """Net names, an escaped name keeping the space that ends it."""
    value = value.strip()
    items = [item.strip() for item in value[1:-1].split(",")] if value.startswith("{") else [value]
    return [item + " " if item.startswith("\\") else item for item in items]


def main():
    synth_file, table_file, output_file = sys.argv[1:4]
    text = open(synth_file).read()

    chains = {}
    with open(table_file) as table:
        rows = csv.DictReader((line for line in table if not line.startswith("#")), delimiter="\t")
        for row in rows:
            chains.setdefault(row["macro"], {}).setdefault(int(row["bit"]), []).append(row["pin"])

    cells = []
    wires = []
    for macro, bits in chains.items():
        match = re.search(r"RM_IHPSG13_1P_256x48_c2_bm_bist\s+\\" + re.escape(macro) + r"\s+\((.*?)\);", text, re.S)
        if not match:
            sys.exit(f"{macro} is not in {synth_file}")
        pins = {}
        for pin, value in PIN.findall(match.group(1)):
            nets = nets_of(value)
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for index, net in enumerate(reversed(nets)):
                    pins[f"{pin}[{index}]"] = net
        short = macro.split(".")[1]
        for bit, chain in sorted(bits.items()):
            dout = pins[f"A_DOUT[{bit}]"]
            flop = re.compile(r"(sg13g2_\w+\s+\\\S+read_data\[\d+\]\$_DFF_P_\s+\([^;]*?\.D\()" + re.escape(dout.strip()) + r"(\s*\))", re.S)
            found = flop.findall(text)
            if len(found) != 1:
                sys.exit(f"{macro} A_DOUT[{bit}] ({dout}) reaches {len(found)} read register flops")
            captured = f"eco_observe_{short}_captured_{bit}"
            text = flop.sub(lambda m: m.group(1) + captured + m.group(2), text)
            wires.append(captured)

            fold = pins[chain[0]]
            for position, pin in enumerate(chain[1:], start=1):
                output = f"eco_observe_{short}_fold_{bit}_{position}"
                wires.append(output)
                cells.append(f"  sg13g2_xor2_1 eco_observe_{short}_xor_{bit}_{position} (.A({fold}), .B({pins[pin]}), .X({output}));")
                fold = output
            cells.append(f"  sg13g2_mux2_1 eco_observe_{short}_mux_{bit} (.A0({dout}), .A1({fold}), .S(scan_mode), .X({captured}));")

    head, tail = text.rsplit("endmodule", 1)
    addition = ["  // ECO: observation of the SRAM inputs, added by eco/observe/synth_patch.py"]
    addition += [f"  wire {wire};" for wire in wires] + cells
    with open(output_file, "w") as output:
        output.write(head + "\n".join(addition) + "\nendmodule" + tail)
    print(f"{len(cells)} cells added to {len(chains)} macros")


if __name__ == "__main__":
    main()
