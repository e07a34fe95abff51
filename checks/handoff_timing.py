#!/usr/bin/env python3
import argparse
import json
import os
import sys

TOLERANCE_NS = 0.005
GROUPS = ("setup", "hold", "input_setup", "input_hold", "output_setup", "output_hold", "recovery", "removal",
          "gating_setup", "gating_hold")


def group_of(side, role, port, start):
    if role in ("output setup", "output hold"):
        return [role.replace(" ", "_")]
    if role in ("setup", "hold"):
        names = [role]
        if "/" not in start:
            names.append("input_" + role)
        return names
    if role in ("recovery", "removal"):
        return [role]
    if "gating" in role:
        return ["gating_" + ("setup" if side == "max" else "hold")]
    raise ValueError("unknown check %r" % role)


def read_endpoints(path):
    """{(side, role, endpoint, from a port): (slack, groups)} and {side: worst} from a slack table.
    An endpoint that two clocks capture stands there twice, so each key keeps its least slack."""
    if not os.path.isfile(path):
        raise ValueError("%s is missing" % path)
    ends = {}
    worst = {}
    finished = False
    for number, line in enumerate(open(path), 1):
        words = line.rstrip("\n").split("\t")
        if words[0] == "slack" and len(words) == 7:
            side, role, port, slack, end, start = words[1:]
            key = (side, role, end, "/" not in start)
            slack = min(float(slack), ends[key][0]) if key in ends else float(slack)
            ends[key] = (slack, group_of(side, role, port == "1", start))
        elif words[0] == "worst" and len(words) == 3:
            worst[words[1]] = float(words[2])
        elif words[0] == "end":
            finished = True
        elif words[0] not in ("sdc", "call", "cell", "cell_arc", "loaded", "unannotated", "nearest", "reference", "clock",
                              "port", "register", "sink", "width", "macro_pin", "diode", "pad", "no_view", "warning",
                              "included", "origin", "pin_latency"):
            raise ValueError("%s:%d: cannot read %r" % (path, number, line[:80]))
    if not finished:
        raise ValueError("%s ends early, without its end line" % path)
    if not ends or set(worst) != {"max", "min"}:
        raise ValueError("%s holds no slack" % path)
    return ends, worst


def worst_by_group(ends):
    found = {}
    for slack, groups in ends.values():
        for group in groups:
            found[group] = min(slack, found.get(group, slack))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="sign-off run folder")
    parser.add_argument("--sources", required=True, help="hashes of the hand-off's layout files")
    parser.add_argument("--timing", required=True, help="folder of the fresh sessions' timing_MODE_CORNER.tsv")
    parser.add_argument("--modes", required=True)
    parser.add_argument("--corners", required=True)
    arguments = parser.parse_args()

    report = json.load(open(os.path.join(arguments.run, "report.json")))
    figures = report["figures"]
    faults = []
    notes = []

    # Same layout
    sources = dict(reversed(line.split()) for line in open(arguments.sources) if line.strip())
    layouts = [digest for path, digest in sources.items() if path.endswith(".def")]
    if len(layouts) != 1:
        raise ValueError("no DEF in %s" % arguments.sources)
    if layouts[0] not in report.get("inputs", {}).values():
        faults.append("the sign-off run %s timed another layout than the hand-off's DEF" % arguments.run)

    timing = os.path.join(arguments.run, "timing")
    if not os.path.isdir(timing):
        raise ValueError("%s has no timing folder" % arguments.run)
    print("%-6s %-5s %-13s %10s %10s %9s %9s %12s" % ("mode", "corner", "check", "sign-off", "hand-off", "diff (ps)",
                                                       "endpoints", "worst (ps)"))
    compared = 0
    for mode in arguments.modes.split():
        for corner in arguments.corners.split():
            folders = [name for name in sorted(os.listdir(os.path.join(timing, mode))) if name.startswith(corner + "_")] \
                if os.path.isdir(os.path.join(timing, mode)) else []
            if not folders:
                notes.append("the sign-off run does not time %s at the %s corner: not compared" % (mode, corner))
                continue
            if len(folders) > 1:
                raise ValueError("%s/%s has several %s corners: %s" % (timing, mode, corner, " ".join(folders)))
            theirs, their_worst = read_endpoints(os.path.join(timing, mode, folders[0], "sta.tsv"))
            ours, our_worst = read_endpoints(os.path.join(arguments.timing, "timing_%s_%s.tsv" % (mode, corner)))

            # The table must be the one that the report judged
            for side, check in (("max", "setup"), ("min", "hold")):
                key = "%s_slack_%s_%s_ns" % (check, mode, folders[0])
                if key not in figures:
                    raise ValueError("report.json has no figure %s" % key)
                if abs(figures[key] - their_worst[side]) > 1e-6:
                    faults.append("%s %s: the run's sta.tsv gives %s slack %.6f, its report %.6f"
                                  % (mode, corner, check, their_worst[side], figures[key]))

            alone = set(theirs) ^ set(ours)
            if alone:
                faults.append("%s %s: %d endpoints timed on one side only, such as %s"
                              % (mode, corner, len(alone), " ".join(sorted(key[2] for key in alone)[:3])))
            their_groups = worst_by_group(theirs)
            our_groups = worst_by_group(ours)
            for group in GROUPS:
                if group not in their_groups and group not in our_groups:
                    continue
                if group not in their_groups or group not in our_groups:
                    faults.append("%s %s: %s slack only in the %s" % (mode, corner, group,
                                  "sign-off" if group in their_groups else "fresh session"))
                    continue
                apart = [abs(ours[key][0] - theirs[key][0]) for key in set(theirs) & set(ours) if group in theirs[key][1]]
                difference = our_groups[group] - their_groups[group]
                print("%-6s %-5s %-13s %10.4f %10.4f %+9.1f %9d %12.1f" % (mode, corner, group, their_groups[group],
                      our_groups[group], difference * 1000, len(apart), max(apart) * 1000))
                compared += 1
                if abs(difference) > TOLERANCE_NS:
                    faults.append("%s %s %s: worst slack %.4f ns in the fresh session, %.4f ns at sign-off"
                                  % (mode, corner, group, our_groups[group], their_groups[group]))
                if max(apart) > TOLERANCE_NS:
                    faults.append("%s %s %s: an endpoint's slack differs by %.1f ps" % (mode, corner, group, max(apart) * 1000))
    if not compared:
        faults.append("nothing compared")

    for text in notes:
        print("NOTE: " + text)
    for text in faults:
        print("FAULT: " + text)
    if faults:
        print("HAND-OFF TIMING CHECK FAILED: %d fault(s)" % len(faults))
        return 1
    print("hand-off timing check passed: %d worst slacks, and every endpoint's, within %.0f ps of sign-off"
          % (compared, TOLERANCE_NS * 1000))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        print("HAND-OFF TIMING CHECK FAILED: cannot read the inputs: %s" % error)
        sys.exit(1)
