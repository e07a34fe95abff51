#!/usr/bin/env python3
import csv
import re
import sys
from collections import defaultdict

GCELL_TRACKS = 7.2 / 0.42          # Metal5 tracks across one global-route cell
CUTS = (15, 30, 45, 60, 75, 90, 105, 120, 150, 200, 250, 300, 350, 450, 550, 650)


class Unreadable(Exception):
    pass


# LAYOUT
def read_layout(path):
    macros, tap = {}, []
    in_components = in_pins = False
    pin_net = None
    scale = None
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            scale = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(v) for v in re.findall(r"-?\d+", line)]
            die = [v / scale for v in numbers[:4]]
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            in_components = False
        elif line.startswith("PINS"):
            in_pins = True
        elif line.startswith("END PINS"):
            in_pins = False
        elif in_components:
            match = re.match(r"\s*- (\S+) (RM_IHPSG13_\S+) .*\( (-?\d+) (-?\d+) \) (\S+)", line)
            if match:
                macros[match.group(1)] = (match.group(2), int(match.group(3)) / scale, int(match.group(4)) / scale)
        elif in_pins:
            match = re.match(r"\s*- (\S+) \+ NET (\S+)", line)
            if match:
                pin_net = match.group(2)
            if pin_net == "VDD" and "LAYER TopMetal1" in line:
                tap.append(line)
    if scale is None or not macros:
        raise Unreadable("%s: no units or no macros" % path)
    return die, macros


def centre_line(die):
    return (die[0] + die[2]) / 2.0


# EAST-WEST CURRENT
# Current crossing a north-south cut at each distance from the centre line, summed over
# the horizontal segments of a layer that span the cut.
def current(ir_folder, def_path, scale):
    die, _ = read_layout(def_path)
    centre = centre_line(die)
    print("distance from the centre line (um), current crossing the cut at %.2f x the workload (mA)" % scale)
    for net in ("VDD", "VSS"):
        segments = defaultdict(list)
        path = "%s/%s.current.csv" % (ir_folder, net)
        rows = 0
        with open(path) as stream:
            for row in csv.DictReader(stream):
                rows += 1
                try:
                    layer = row["Node0 Layer"]
                    x0, y0 = float(row["Node0 X location"]), float(row["Node0 Y location"])
                    x1, y1 = float(row["Node1 X location"]), float(row["Node1 Y location"])
                    amps = float(row["Current"])
                except (KeyError, ValueError):
                    raise Unreadable("%s: line %d: %s" % (path, rows + 1, row))
                if layer != row["Node1 Layer"] or y0 != y1 or layer not in ("Metal1", "Metal5"):
                    continue
                segments[layer].append((min(x0, x1), max(x0, x1), amps * scale * 1e3))
        if not segments["Metal5"]:
            raise Unreadable("%s: no Metal5 segments" % path)
        print("%s %8s %22s %22s %8s" % (net, "distance", "west: Metal5 / Metal1", "east: Metal5 / Metal1", "max M5"))
        for distance in CUTS:
            cells = []
            worst = 0.0
            for x in (centre - distance, centre + distance):
                sums = []
                for layer in ("Metal5", "Metal1"):
                    crossing = [amps for left, right, amps in segments[layer] if left <= x < right]
                    sums.append(sum(crossing))
                    if layer == "Metal5" and crossing:
                        worst = max(worst, max(crossing))
                cells.append("%8.1f / %-8.1f (%2.0f%%)" % (sums[0], sums[1], 100.0 * sums[1] / max(sum(sums), 1e-9)))
            print("%s %8d %s %s %8.2f" % (net, distance, cells[0], cells[1], worst))


# METAL5 DEMAND
# Global-route guides on Metal5 counted per global-route cell, as a share of the layer's
# raw tracks, by floorplan region.
def regions(die, macros):
    store = [v for k, v in macros.items() if k.startswith("u_store.")]
    log = [v for k, v in macros.items() if k.startswith("u_log.")]
    store_west = min(x for _, x, _ in store)
    store_east = store_west + 702.83
    store_south = min(y for _, _, y in store)
    log_east = min(x for _, x, _ in log) + 784.48
    log_north = max(y for _, _, y in log) + 118.78
    boxes = {"store column over macros": [], "store channels": []}
    for _, x, y in store:
        boxes["store column over macros"].append((x, y, x + 702.83, y + 136.97))
    rows = sorted(y for _, _, y in store)
    for lower, upper in zip(rows[0::2], rows[1::2]):
        boxes["store channels"].append((store_west, lower + 136.97, store_east, upper))
    boxes["west strip"] = [(die[0], store_south, store_west, die[3])]
    boxes["east strip"] = [(store_east, log_north, die[2], die[3])]
    boxes["fail-log corner"] = [(die[0], die[1], log_east, log_north)]
    boxes["south band"] = [(log_east, die[1], die[2], log_north), (die[0], log_north, store_east, store_south)]
    return boxes, store_west, store_east


def demand(guide_path, def_path):
    die, macros = read_layout(def_path)
    boxes, store_west, store_east = regions(die, macros)
    centre = centre_line(die)
    usage = defaultdict(int)
    guides = 0
    with open(guide_path) as stream:
        for line in stream:
            words = line.split()
            if len(words) == 5 and words[4] == "Metal5":
                x0, y0, x1, y1 = (int(v) / 1000.0 for v in words[:4])
                guides += 1
                column = x0
                while column < x1 - 1e-6:
                    usage[(round(column / 7.2), round(y0 / 7.2))] += 1
                    column += 7.2
    if not guides:
        raise Unreadable("%s: no Metal5 guides" % guide_path)
    print("Metal5 guides per global-route cell, as a share of %.1f tracks" % GCELL_TRACKS)
    print("%-26s %-16s %8s %8s %8s" % ("region", "band", "cells", "mean", "p95"))
    for name, rectangles in boxes.items():
        for band, test in (("within 150 um", lambda x: abs(x - centre) <= 150.0),
                           ("beyond 150 um", lambda x: abs(x - centre) > 150.0)):
            shares = []
            for x0, y0, x1, y1 in rectangles:
                for column in range(int(x0 / 7.2), int(x1 / 7.2)):
                    for row in range(int(y0 / 7.2), int(y1 / 7.2)):
                        if test(column * 7.2 + 3.6):
                            shares.append(usage.get((column, row), 0) / GCELL_TRACKS)
            if not shares:
                continue
            shares.sort()
            print("%-26s %-16s %8d %7.0f%% %7.0f%%" % (name, band, len(shares), 100 * sum(shares) / len(shares),
                                                      100 * shares[int(0.95 * (len(shares) - 1))]))


if __name__ == "__main__":
    try:
        if len(sys.argv) == 5 and sys.argv[1] == "current":
            current(sys.argv[2], sys.argv[3], float(sys.argv[4]))
        elif len(sys.argv) == 4 and sys.argv[1] == "demand":
            demand(sys.argv[2], sys.argv[3])
        else:
            sys.exit("usage: supply_spread.py current IR_FOLDER DEF SCALE | demand ROUTE_GUIDE DEF")
    except (OSError, Unreadable) as error:
        sys.exit("SUPPLY SPREAD UNREADABLE: %s" % error)
