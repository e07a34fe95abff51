#!/usr/bin/env python3
"""Setup and hold of given endpoints in every mode, from a sign-off run's slack tables."""
import argparse
import glob
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="sign-off run folder")
    parser.add_argument("pins", nargs="+", help="endpoint pins, INSTANCE/PIN")
    args = parser.parse_args()
    tables = sorted(glob.glob(os.path.join(args.run, "timing", "*", "*", "sta.tsv")))
    if not tables:
        print("ENDPOINTS FAILED: no slack tables in %s" % args.run)
        return 1

    # worst[(pin, side)] = (slack, mode, corner, role, start)
    worst = {}
    for path in tables:
        mode, corner = path.split(os.sep)[-3:-1]
        for line in open(path):
            words = line.rstrip("\n").split("\t")
            if words[0] != "slack" or len(words) != 7:
                continue
            side, role, _, slack, end, start = words[1:]
            if end not in args.pins:
                continue
            key = (end, side)
            if key not in worst or float(slack) < worst[key][0]:
                worst[key] = (float(slack), mode, corner, role, start)

    missing = [pin for pin in args.pins if (pin, "max") not in worst or (pin, "min") not in worst]
    print("%-38s %-9s %9s  %-26s %9s  %s" % ("endpoint", "check", "setup", "where", "hold", "where"))
    for pin in args.pins:
        if pin in missing:
            continue
        setup, hold = worst[(pin, "max")], worst[(pin, "min")]
        print("%-38s %-9s %+9.3f  %-26s %+9.3f  %s" % (pin, setup[3], setup[0], "%s %s" % setup[1:3],
                                                      hold[0], "%s %s" % hold[1:3]))
    if missing:
        print("ENDPOINTS FAILED: not timed: %s" % " ".join(missing))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
