#!/usr/bin/env python3
import re
import sys

RAILS = ("VDD", "VSS")
TAPS = 5
LAYER = "TopMetal1"
GRID = 0.005                 # um, manufacturing grid


def read_taps(path):
    text = open(path).read()
    if not text.rstrip().endswith("END DESIGN"):
        raise ValueError("%s is cut short" % path)
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / scale for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not pins:
        raise ValueError("%s has no PINS section" % path)
    straps = {rail: [] for rail in RAILS}
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    for item in special.group(1).split(";") if special else []:
        words = item.split()
        if len(words) > 1 and words[1] in RAILS:
            for x0, x1 in re.findall(r"%s \d+ \+ SHAPE STRIPE \( (\d+) \d+ \) \( (\d+|\*) \d+ \)" % LAYER, item):
                if x1 in ("*", x0):
                    straps[words[1]].append(int(x0) / scale)
    taps = {}
    for item in pins.group(1).split(";"):
        words = item.split()
        if len(words) < 2 or words[1] not in RAILS:
            continue
        for port in re.finditer(r"\+ LAYER (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)\s+\+ (?:PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", item):
            layer, orientation = port.group(1), port.group(8)
            x0, y0, x1, y1, x, y = [int(v) / scale for v in port.group(2, 3, 4, 5, 6, 7)]
            if orientation not in ("N", "S", "FN", "FS"):
                raise ValueError("pin %s in orientation %s" % (words[1], orientation))
            width = x1 - x0
            taps.setdefault(words[1], []).append((layer, x + (x0 + x1) / 2, y + (y0 + y1) / 2, width, y1 - y0))
    return die, straps, taps


def main(path):
    die, straps, taps = read_taps(path)
    middle = (die[0] + die[2]) / 2
    faults = []

    print("%-4s %-3s %-10s %10s %10s %8s %8s" % ("rail", "tap", "layer", "x (um)", "y (um)", "width", "length"))
    for rail in RAILS:
        for index, (layer, x, y, width, length) in enumerate(sorted(taps.get(rail, []), key=lambda tap: tap[2])):
            print("%-4s %-3d %-10s %10.3f %10.3f %8.2f %8.2f" % (rail, index, layer, x, y, width, length))
    print("die %.2f x %.2f um, north-south centre line at x = %.3f um" % (die[2] - die[0], die[3] - die[1], middle))
    for rail in RAILS:
        heights = sorted(tap[2] for tap in taps.get(rail, []))
        if len(heights) > 1:
            print("%s: taps every %.3f um, %.3f um from the south edge" % (rail, (heights[-1] - heights[0]) / (len(heights) - 1), heights[0] - die[1]))

    for rail in RAILS:
        found = sorted(taps.get(rail, []), key=lambda tap: tap[2])
        if len(found) != TAPS:
            faults.append("%s has %d taps, planned %d" % (rail, len(found), TAPS))
            continue
        if any(tap[0] != LAYER for tap in found):
            faults.append("%s has taps on %s, planned %s only" % (rail, sorted({tap[0] for tap in found}), LAYER))
        if max(tap[1] for tap in found) - min(tap[1] for tap in found) > GRID:
            faults.append("%s taps do not stand on one north-south line" % rail)
        heights = [tap[2] for tap in found]
        gaps = [b - a for a, b in zip(heights, heights[1:])]
        margins = (heights[0] - die[1], die[3] - heights[-1])
        if max(gaps) - min(gaps) > 2 * GRID:
            faults.append("%s taps are spaced %s um apart, not evenly" % (rail, ", ".join("%.3f" % gap for gap in gaps)))
        if abs(margins[0] - margins[1]) > 2 * GRID:
            faults.append("%s taps leave %.3f and %.3f um to the south and north edges, not centred"
                          % (rail, margins[0], margins[1]))

    # Each rail's taps stand on its own strap nearest the centre line, and the two
    # rails together straddle the line at every height.
    for rail in RAILS:
        if not straps[rail]:
            faults.append("%s has no north-south %s straps" % (rail, LAYER))
            continue
        nearest = min(straps[rail], key=lambda x: abs(x - middle))
        if any(abs(tap[1] - nearest) > GRID for tap in taps.get(rail, [])):
            faults.append("%s taps are not on the %s strap of that rail nearest the centre line (x = %.3f)" % (rail, LAYER, nearest))
    if not faults:
        for vdd, vss in zip(sorted(taps["VDD"], key=lambda tap: tap[2]), sorted(taps["VSS"], key=lambda tap: tap[2])):
            west = min(vdd[1] - vdd[3] / 2, vss[1] - vss[3] / 2)
            east = max(vdd[1] + vdd[3] / 2, vss[1] + vss[3] / 2)
            if not west <= middle <= east or abs(vdd[2] - vss[2]) > GRID:
                faults.append("the taps at y = %.3f (VDD) and %.3f (VSS) span x = %.3f to %.3f, off the centre line"
                              % (vdd[2], vss[2], west, east))

    for text in faults:
        print("FAULT: " + text)
    if faults:
        print("TAP POSITION CHECK FAILED: %d fault(s)" % len(faults))
        return 1
    print("tap position check passed")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: tap_positions.py LAYOUT.def")
    try:
        sys.exit(main(sys.argv[1]))
    except (OSError, ValueError, AttributeError) as error:
        print("TAP POSITION CHECK FAILED: cannot read the layout: %s" % error)
        sys.exit(1)
