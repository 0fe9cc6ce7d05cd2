#!/usr/bin/env python3
import argparse
import datetime
import hashlib
import os
import re
import subprocess
import sys

CORNERS = {
    "slow": "slow_1p08V_125C, maximum RC",
    "typ": "typ_1p20V_25C, nominal RC",
    "fast": "fast_1p32V_m40C, minimum RC",
}
KINDS = [
    (r"\w+_power\.v$", "netlist with supply connections"),
    (r"\w+\.v$", "netlist"),
    (r"\w+\.gds$", "layout"),
    (r"\w+\.lef$", "abstract"),
    (r"\w+_(slow|typ|fast)\.lib$", "timing view, {corner}"),
    (r"\w+_(slow|typ|fast)\.spef$", "parasitics, {corner}"),
    (r"\w+?_((?:func|shift|capture)_\d+)\.sdc$", "constraints, {grade}"),
    (r"\w+_(\w+)\.sdc$", "constraints, {mode} mode"),
    (r"\w+\.txt$", "report"),
]


def content(name):
    for pattern, text in KINDS:
        match = re.match(pattern, name)
        if match:
            group = match.group(1) if match.groups() else ""
            mode, _, frequency = group.partition("_")
            return text.format(corner=CORNERS.get(group, group), mode=group, grade="%s mode, %s MHz grade" % (mode, frequency))
    return ""


def source_state(commit):
    """The commit that the views were made from, and whether the work tree differed from it."""
    if commit:
        return commit, "as given, work tree not checked"
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    try:
        head = subprocess.run(["git", "rev-parse", "HEAD"], cwd=root, capture_output=True, text=True, check=True)
        # No optional locks, so a build never writes the index while someone else commits.
        status = subprocess.run(["git", "--no-optional-locks", "status", "--porcelain"], cwd=root,
                                capture_output=True, text=True, check=True)
    except (OSError, subprocess.CalledProcessError) as error:
        sys.exit("handoff_manifest: the commit can't be read (%s); give it with --commit" % error)
    return head.stdout.strip(), "with uncommitted changes" if status.stdout.strip() else "clean"


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("run")
    parser.add_argument("--commit")
    parser.add_argument("--eco", help="the ECO whose database the views come from")
    parser.add_argument("--grades", help="the speed grades that the views serve, with their configurations")
    parser.add_argument("files", nargs="+")
    arguments = parser.parse_args()
    folder = arguments.folder
    manifest = os.path.join(folder, "MANIFEST.tsv")

    # Every file of the folder must be one that the hand-off names, so nothing stale is handed over.
    expected = {os.path.relpath(path, folder) for path in arguments.files}
    present = set()
    for directory, subdirectories, names in os.walk(folder):
        for name in names:
            present.add(os.path.relpath(os.path.join(directory, name), folder))
    present.discard("MANIFEST.tsv")
    missing = sorted(expected - present)
    stale = sorted(present - expected)
    if missing or stale:
        sys.exit("handoff_manifest: missing %s; not part of the hand-off %s" % (missing or "none", stale or "none"))
    empty = sorted(name for name in expected if os.path.getsize(os.path.join(folder, name)) == 0)
    if empty:
        sys.exit("handoff_manifest: empty files %s" % empty)

    commit, state = source_state(arguments.commit)
    rows = [(name, os.path.getsize(os.path.join(folder, name)), digest(os.path.join(folder, name)))
            for name in sorted(expected)]
    with open(manifest + ".new", "w") as output:
        output.write("# run\t%s\n" % arguments.run)
        output.write("# commit\t%s (%s)\n" % (commit, state))
        if arguments.eco:
            output.write("# eco\t%s\n" % arguments.eco)
        if arguments.grades:
            for grade in arguments.grades.split(";"):
                output.write("# grade\t%s\n" % grade.strip())
        output.write("# written\t%s\n" % datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC"))
        output.write("file\tcontent\tbytes\tsha256\n")
        for name, size, sha in rows:
            output.write("%s\t%s\t%d\t%s\n" % (name, content(name), size, sha))
    os.replace(manifest + ".new", manifest)
    print("%s: %d files, run %s, commit %s (%s)" % (manifest, len(rows), arguments.run, commit, state))


if __name__ == "__main__":
    main()
