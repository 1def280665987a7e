#!/usr/bin/env python3
import re
import sys

work = sys.argv[1]
modes = sys.argv[2].split()


def read(path, through=False):
    """Slack of each endpoint, setup and hold, from report_checks -format end,
    before the reports through the new nets, or in them."""
    slacks = {"max": {}, "min": {}}
    check = None
    inside = False
    for line in open(path):
        if line.startswith("Through the "):
            inside = True
            check = None
        if inside != through:
            continue
        if line.startswith("max_delay") or "Setup" in line and "Endpoint" not in line:
            check = "max"
        if line.startswith("min_delay") or "Hold" in line and "Endpoint" not in line:
            check = "min"
        words = line.split()
        if check and len(words) >= 4 and "/" in words[0]:
            try:
                slacks[check][words[0]] = float(words[-2] if words[-1] in ("(MET)", "(VIOLATED)") else words[-1])
            except ValueError:
                pass
    return slacks


print("%-6s %-5s %-5s %10s %10s %10s %9s" % ("mode", "corner", "check", "base", "fix", "change", "endpoints"))
failed = False
for mode in modes:
    for corner in ("slow", "fast"):
        base = read("%s/timing_base_%s_%s.rpt" % (work, mode, corner))
        fix = read("%s/timing_fix_%s_%s.rpt" % (work, mode, corner))
        for check in ("max", "min"):
            shared = set(base[check]) & set(fix[check])
            if not shared:
                print("%-6s %-5s %-5s no endpoint read" % (mode, corner, check))
                failed = True
                continue
            worst_base = min(base[check][e] for e in shared)
            worst_fix = min(fix[check][e] for e in shared)
            print("%-6s %-5s %-5s %10.1f %10.1f %+10.1f %9d" % (mode, corner, "setup" if check == "max" else "hold",
                                                              worst_base, worst_fix, worst_fix - worst_base, len(shared)))

print()
print("paths through the new nets of the fix layout")
for mode in modes:
    for corner in ("slow", "fast"):
        fix = read("%s/timing_fix_%s_%s.rpt" % (work, mode, corner), through=True)
        for check in ("max", "min"):
            if not fix[check]:
                print("%-6s %-5s %-5s no path read" % (mode, corner, check))
                failed = True
                continue
            print("%-6s %-5s %-5s %10.1f %9d" % (mode, corner, "setup" if check == "max" else "hold",
                                                min(fix[check].values()), len(fix[check])))
sys.exit(1 if failed else 0)
