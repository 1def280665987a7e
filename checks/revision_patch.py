#!/usr/bin/env python3
"""Fails unless a patch changes exactly the layout revision in cmb_regs.sv and
BLOCK_ID in the reference model, each by one line, to the given revision."""
import argparse
import re
import sys

ALLOWED = {
    "rtl/cmb_regs.sv": (
        re.compile(r"^  localparam logic \[7:0\]  LAYOUT_REVISION = 8'h(?P<old>[0-9A-Fa-f]{2});(  //.*)?$"),
        re.compile(r"^  localparam logic \[7:0\]  LAYOUT_REVISION = 8'h(?P<new>[0-9A-Fa-f]{2});(  //.*)?$"),
    ),
    "tb/cmb_ref_model.sv": (
        re.compile(r"^  localparam bit \[31:0\] BLOCK_ID = 32'h434D_42(?P<old>[0-9A-Fa-f]{2});$"),
        re.compile(r"^  localparam bit \[31:0\] BLOCK_ID = 32'h434D_42(?P<new>[0-9A-Fa-f]{2});$"),
    ),
}


def parse(path):
    files = {}
    current = None
    for number, line in enumerate(open(path).read().splitlines(), 1):
        if line.startswith("--- "):
            continue
        if line.startswith("+++ "):
            name = line[4:].split("\t")[0].strip()
            current = re.sub(r"^b/", "", name)
            files[current] = {"removed": [], "added": []}
            continue
        if line.startswith("@@") or current is None:
            continue
        if line.startswith("-"):
            files[current]["removed"].append(line[1:])
        elif line.startswith("+"):
            files[current]["added"].append(line[1:])
        elif not line.startswith(" ") and line != "":
            raise SystemExit(f"line {number} is not part of a unified diff: {line!r}")
    return files


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("patch")
    parser.add_argument("--old", default="03")
    parser.add_argument("--new", default="04")
    args = parser.parse_args()

    files = parse(args.patch)
    faults = []
    if sorted(files) != sorted(ALLOWED):
        faults.append(f"files changed: {sorted(files)}, expected {sorted(ALLOWED)}")
    for name, (old_pattern, new_pattern) in ALLOWED.items():
        change = files.get(name)
        if change is None:
            continue
        if len(change["removed"]) != 1 or len(change["added"]) != 1:
            faults.append(f"{name}: {len(change['removed'])} lines removed and {len(change['added'])} added, expected 1 and 1")
            continue
        old = old_pattern.match(change["removed"][0])
        new = new_pattern.match(change["added"][0])
        if not old or not new:
            faults.append(f"{name}: the changed line is not the revision constant")
            continue
        if old.group("old").upper() != args.old.upper() or new.group("new").upper() != args.new.upper():
            faults.append(f"{name}: revision {old.group('old')} to {new.group('new')}, expected {args.old} to {args.new}")

    for fault in faults:
        print(fault)
    if faults:
        print("REVISION PATCH FAIL")
        return 1
    print(f"REVISION PATCH PASS: {args.patch} changes the layout revision from 0x{args.old} to 0x{args.new} in two lines")
    return 0


if __name__ == "__main__":
    sys.exit(main())
