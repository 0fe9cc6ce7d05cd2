"""Clock-net wiring of a DEF.

Usage: python3 eco/observe/clock_wires.py spans START.def SPANS.txt
       python3 eco/observe/clock_wires.py compare START.def FINAL.def REPORT.txt

spans lists the Metal1 runs of the clock nets, which new cells must keep clear of. compare fails when a
clock net's wiring differs between the two DEFs.
"""
import re
import sys


def clock_nets(path):
    nets = {}
    name = None
    lines = []
    inside = False
    with open(path) as source:
        for line in source:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            text = line.strip()
            if text.startswith("- "):
                name = text.split()[1]
                lines = []
            lines.append(text)
            if text.endswith(";") and name is not None:
                if "+ USE CLOCK" in " ".join(lines):
                    nets[name] = lines
                name = None
    if not inside:
        sys.exit(f"{path} has no NETS section")
    return nets


def spans(start, output_file):
    count = 0
    with open(output_file, "w") as output:
        for name, lines in clock_nets(start).items():
            for text in lines:
                match = re.search(r"Metal1 \( (\d+) (\d+) \) \( (\d+|\*) (\d+|\*) \)", text)
                if not match:
                    continue
                x0, y0, x1, y1 = match.groups()
                x1 = x0 if x1 == "*" else x1
                y1 = y0 if y1 == "*" else y1
                output.write(f"{min(int(x0), int(x1))} {max(int(x0), int(x1))} {min(int(y0), int(y1))} {max(int(y0), int(y1))}\n")
                count += 1
    print(f"{count} Metal1 runs of clock nets")


def compare(start, final, report_file):
    before = clock_nets(start)
    after = clock_nets(final)
    changed = sorted(name for name in before if before[name] != after.get(name))
    added = sorted(set(after) - set(before))
    with open(report_file, "w") as report:
        for name in changed:
            report.write(f"FAIL clock net {name} is wired differently\n")
        for name in added:
            report.write(f"FAIL clock net {name} is new\n")
        report.write(f"{len(before)} clock nets compared, {len(changed)} changed, {len(added)} added\n")
        report.write("CLOCK WIRES FAIL\n" if changed or added else "CLOCK WIRES PASS\n")
    if changed or added:
        sys.exit(f"{len(changed)} clock nets changed, {len(added)} added")


if __name__ == "__main__":
    if sys.argv[1:2] == ["spans"] and len(sys.argv) == 4:
        spans(*sys.argv[2:])
    elif sys.argv[1:2] == ["compare"] and len(sys.argv) == 5:
        compare(*sys.argv[2:])
    else:
        sys.exit(__doc__)
