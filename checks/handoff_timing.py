#!/usr/bin/env python3
import json
import re
import sys

TOLERANCE_NS = 0.005
CHECKS = ("setup", "hold", "output_setup", "output_hold")


def read_signoff(path):
    report = json.load(open(path))
    figures = report.get("figures", {})
    items = {}
    for check in report.get("checks", {}).get("slack", {}).get("items", []):
        found = re.match(r"\s*(-?\d+(?:\.\d+)?(?:e-?\d+)?) ns", check.get("text", ""))
        if found:
            items[check["name"]] = float(found.group(1))
    return report, figures, items


def signoff_slack(figures, items, check, mode, corner):
    if check in ("setup", "hold"):
        keys = [key for key in figures if key.startswith("%s_slack_%s_%s_" % (check, mode, corner)) and key.endswith("_ns")]
        return figures[keys[0]] if len(keys) == 1 else None
    names = [name for name in items if name.startswith("%s/%s/%s_" % (check, mode, corner))]
    return items[names[0]] if len(names) == 1 else None


def main(report_path, sources_path, logs):
    report, figures, items = read_signoff(report_path)
    faults = []

    # Same layout
    sources = dict(reversed(line.split()) for line in open(sources_path) if line.strip())
    layouts = [digest for path, digest in sources.items() if path.endswith(".def")]
    if len(layouts) != 1:
        raise ValueError("no DEF in %s" % sources_path)
    if layouts[0] not in report.get("inputs", {}).values():
        faults.append("the sign-off run %s timed another layout than the hand-off's DEF" % report_path)

    fresh = {}
    for log in logs:
        lines = [line.split() for line in open(log) if line.startswith("slack ")]
        if len(lines) != 1 or len(lines[0]) != 3 + 2 * len(CHECKS):
            faults.append("%s holds no slack line" % log)
            continue
        words = lines[0]
        for check, value in zip(words[3::2], words[4::2]):
            fresh[(words[1], words[2], check)] = None if value == "none" else float(value)

    print("%-6s %-5s %-13s %10s %10s %9s" % ("mode", "corner", "check", "sign-off", "hand-off", "diff (ps)"))
    compared = 0
    for mode, corner, check in fresh:
        theirs = signoff_slack(figures, items, check, mode, corner)
        ours = fresh[(mode, corner, check)]
        if theirs is None or ours is None:
            faults.append("no %s slack for %s at %s in %s" % (check, mode, corner, "the sign-off run" if theirs is None else "the fresh session"))
            continue
        difference = ours - theirs
        print("%-6s %-5s %-13s %10.4f %10.4f %+9.1f" % (mode, corner, check, theirs, ours, difference * 1000))
        compared += 1
        if abs(difference) > TOLERANCE_NS:
            faults.append("%s %s %s: %.4f ns in the fresh session, %.4f ns at sign-off" % (mode, corner, check, ours, theirs))
    if not compared:
        faults.append("nothing compared")

    for text in faults:
        print("FAULT: " + text)
    if faults:
        print("HAND-OFF TIMING CHECK FAILED: %d fault(s)" % len(faults))
        return 1
    print("hand-off timing check passed: %d slacks within %.0f ps of sign-off" % (compared, TOLERANCE_NS * 1000))
    return 0


if __name__ == "__main__":
    if len(sys.argv) < 4:
        sys.exit("usage: handoff_timing.py REPORT.json SOURCES.sha256 TIMING.log...")
    try:
        sys.exit(main(sys.argv[1], sys.argv[2], sys.argv[3:]))
    except (OSError, ValueError, KeyError) as error:
        print("HAND-OFF TIMING CHECK FAILED: cannot read the inputs: %s" % error)
        sys.exit(1)
