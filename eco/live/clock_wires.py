"""Clock-net wiring of the ECO against release 1.4's.

Usage: python3 eco/live/clock_wires.py START.def FINAL.def REPORT.txt NET [NET ...]

Fails when a clock net's wiring differs between the two DEFs or a clock net is new, unless it is one of the
named nets, and when a named net neither differs nor is new.
"""
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "observe"))
from clock_wires import clock_nets  # noqa: E402


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    start, final, report_file = sys.argv[1:4]
    expected = set(sys.argv[4:])
    before = clock_nets(start)
    after = clock_nets(final)
    changed = sorted(name for name in before if before[name] != after.get(name))
    added = sorted(set(after) - set(before))
    failed = 0
    with open(report_file, "w") as report:
        for name in changed:
            report.write(f"{'changed' if name in expected else 'FAIL'} clock net {name} is wired differently\n")
            failed += name not in expected
        for name in added:
            report.write(f"{'added' if name in expected else 'FAIL'} clock net {name} is new\n")
            failed += name not in expected
        for name in sorted(expected - set(changed) - set(added)):
            report.write(f"FAIL clock net {name} was to change and did not\n")
            failed += 1
        report.write(f"{len(before)} clock nets compared, {len(changed)} changed, {len(added)} added, "
                     f"{len(expected)} expected to change\n")
        report.write("CLOCK WIRES FAIL\n" if failed else "CLOCK WIRES PASS\n")
    if failed:
        sys.exit(f"{len(changed)} clock nets changed, {len(added)} added, {len(expected)} expected")


main()
