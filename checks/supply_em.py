#!/usr/bin/env python3
import csv
import math
import os
import re
import sys
from collections import defaultdict

SRAM_LEF = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_sram/lef")
MACROS = ("RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist")
WORKLOAD_SCALE = 1.25        # the limit holds at 1.25 times the peak workload's power
SUPPLY_VOLTS = 1.2           # the sign-off power run's supply
RAIL_WIDTH = 0.44            # um, the Metal1 rails
ALLOWED_SHARE = 0.35         # 70% of the LEF DC limit, derated to half for 125 C and ten years
BIN = 10.0                   # um, spatial index
# The solver lumps a via's cuts onto nearby grid nodes, so a via row is matched to a via
# of its cut layer within this reach of both its nodes.
VIA_REACH = 15.0
EPSILON = 0.003


class Unreadable(Exception):
    pass


# TECHNOLOGY
def read_tech(path):
    layers, order, vias = {}, [], {}
    name = via = None
    kind = limit = None
    via_layer = None
    for line in open(path):
        words = line.split("#")[0].replace(";", " ; ").split()
        if not words:
            continue
        if len(words) == 2 and words[0] == "LAYER" and name is None and via is None:
            name, kind, limit = words[1], None, None
        elif name and words[:2] == ["END", name]:
            if kind in ("ROUTING", "CUT"):
                order.append(name)
                layers[name] = {"kind": kind, "limit": limit}
            name = None
        elif name and words[0] == "TYPE":
            kind = words[1]
        elif name and words[0] == "DCCURRENTDENSITY":
            if words[1:] != ["AVERAGE", words[2], ";"] or not re.match(r"^[\d.]+$", words[2]):
                raise Unreadable("%s: DCCURRENTDENSITY of %s is not a single value: %s" % (path, name, line.strip()))
            limit = float(words[2])
        elif words[0] == "VIA" and name is None and via is None:
            via, vias[words[1]] = words[1], defaultdict(list)
        elif via and words[:2] == ["END", via]:
            via = None
        elif via and words[0] == "LAYER":
            via_layer = words[1]
        elif via and words[0] == "RECT":
            vias[via][via_layer].append(tuple(float(v) for v in words[1:5]))
    if not layers:
        raise Unreadable("%s: no layers" % path)
    return layers, order, vias


def macro_pins(paths):
    """Supply pin rectangles and size of each cell and macro, in its own frame."""
    macros = {}
    for path in paths:
        name = pin = None
        use = layer = None
        for line in open(path):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": None, "pins": []}
            elif name and words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin, use = words[1], None
            elif pin and words[0] == "USE":
                use = words[1]
            elif pin and words[0] == "LAYER":
                layer = words[1]
            elif pin and words[0] == "RECT" and use in ("POWER", "GROUND"):
                macros[name]["pins"].append((pin, layer, tuple(float(v) for v in words[1:5])))
            elif pin and words[:2] == ["END", pin]:
                pin = None
    return macros


# LAYOUT
def section(text, name):
    found = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
    return [" ".join(item.split()) for item in found.group(1).split(";") if item.strip()] if found else []


def def_vias(items, scale, lef_vias, layers):
    vias = {}
    for item in items:
        name = item.split()[1]
        generated = re.search(r"\+ CUTSIZE (\d+) (\d+) \+ LAYERS (\S+) (\S+) (\S+) \+ CUTSPACING (\d+) (\d+) "
                              r"\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)(?: \+ ROWCOL (\d+) (\d+))?(.*)", item)
        if generated:
            values = generated.groups()
            if values[-1].strip():
                raise Unreadable("via %s: %s not handled" % (name, values[-1].strip()))
            cut_w, cut_h = int(values[0]) / scale, int(values[1]) / scale
            space_x, space_y = int(values[5]) / scale, int(values[6]) / scale
            enclosure = [int(v) / scale for v in values[7:11]]
            rows, cols = int(values[11] or 1), int(values[12] or 1)
            width, height = cols * cut_w + (cols - 1) * space_x, rows * cut_h + (rows - 1) * space_y
            cuts = [(-width / 2 + cut_w / 2 + c * (cut_w + space_x), -height / 2 + cut_h / 2 + r * (cut_h + space_y))
                    for r in range(rows) for c in range(cols)]
            vias[name] = {"bottom": values[2], "cut": values[3], "top": values[4], "cuts": cuts,
                          "shapes": {values[2]: (-width / 2 - enclosure[0], -height / 2 - enclosure[1], width / 2 + enclosure[0], height / 2 + enclosure[1]),
                                     values[4]: (-width / 2 - enclosure[2], -height / 2 - enclosure[3], width / 2 + enclosure[2], height / 2 + enclosure[3])}}
        else:
            raise Unreadable("via %s: definition not understood" % name)
    for name, shapes in lef_vias.items():
        cut = [layer for layer in shapes if layers.get(layer, {}).get("kind") == "CUT"]
        metals = sorted((layer for layer in shapes if layers.get(layer, {}).get("kind") == "ROUTING"), key=list(layers).index)
        if len(cut) != 1 or len(metals) != 2:
            continue
        box = lambda rects: (min(r[0] for r in rects), min(r[1] for r in rects), max(r[2] for r in rects), max(r[3] for r in rects))
        vias.setdefault(name, {"bottom": metals[0], "cut": cut[0], "top": metals[1],
                               "cuts": [((r[0] + r[2]) / 2, (r[1] + r[3]) / 2) for r in shapes[cut[0]]],
                               "shapes": {metals[0]: box(shapes[metals[0]]), metals[1]: box(shapes[metals[1]])}})
    return vias


def transform(rect, origin, size, orientation):
    x0, y0, x1, y1 = rect
    width, height = size
    if orientation == "N":
        box = (x0, y0, x1, y1)
    elif orientation == "FS":
        box = (x0, height - y1, x1, height - y0)
    elif orientation == "S":
        box = (width - x1, height - y1, width - x0, height - y0)
    elif orientation == "FN":
        box = (width - x1, y0, width - x0, y1)
    else:
        raise Unreadable("macro orientation %s not handled" % orientation)
    return (origin[0] + box[0], origin[1] + box[1], origin[0] + box[2], origin[1] + box[3])


class Index:
    def __init__(self):
        self.bins = defaultdict(list)

    def add(self, layer, box, item):
        for i in range(math.floor(box[0] / BIN), math.floor(box[2] / BIN) + 1):
            for j in range(math.floor(box[1] / BIN), math.floor(box[3] / BIN) + 1):
                self.bins[(layer, i, j)].append((box, item))

    def near(self, layer, point):
        return self.bins.get((layer, math.floor(point[0] / BIN), math.floor(point[1] / BIN)), [])


def read_layout(path, tech_vias, layers, macros):
    text = open(path).read()
    if not text.rstrip().endswith("END DESIGN"):
        raise Unreadable("%s is cut short" % path)
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    vias = def_vias(section(text, "VIAS"), scale, tech_vias, layers)
    shapes, placed_vias, nets = Index(), Index(), {}

    for item in section(text, "SPECIALNETS"):
        net = item.split()[1]
        use = re.search(r"\+ USE (\S+)", item)
        if not use or use.group(1) not in ("POWER", "GROUND"):
            continue
        nets[net] = {"pins": {pin for inst, pin in re.findall(r"\( (\S+) (\S+) \)", item.split(" + ")[0]) if inst == "*"},
                     "vias": 0}
        for path in re.split(r" (?:\+ ROUTED|NEW) ", item)[1:]:
            words = path.split()
            layer, width = words[0], int(words[1]) / scale
            points = [(int(x) / scale if x != "*" else None, int(y) / scale if y != "*" else None)
                      for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", path)]
            for index in range(1, len(points)):
                points[index] = tuple(points[index - 1][i] if points[index][i] is None else points[index][i] for i in (0, 1))
            name = words[-1] if not words[-1].startswith(")") and words[-1] != ")" else None
            if name and name in vias:
                via = vias[name]
                x, y = points[-1]
                for metal, box in via["shapes"].items():
                    shapes.add((net, metal), (x + box[0], y + box[1], x + box[2], y + box[3]), ("via pads", None))
                cut_box = via["shapes"][via["bottom"]]
                placed = {"at": (x, y), "via": via, "rows": []}
                placed_vias.add((net, via["cut"]), (x + cut_box[0] - VIA_REACH, y + cut_box[1] - VIA_REACH,
                                                    x + cut_box[2] + VIA_REACH, y + cut_box[3] + VIA_REACH), placed)
                nets[net]["vias"] += 1
            elif len(points) >= 2 and width > 0:
                for start, end in zip(points, points[1:]):
                    half = width / 2
                    box = (min(start[0], end[0]) - half, min(start[1], end[1]) - half,
                           max(start[0], end[0]) + half, max(start[1], end[1]) + half)
                    shapes.add((net, layer), box, ("wires", None))
            else:
                raise Unreadable("special wiring of %s not understood: %s" % (net, path[:120]))

    for item in section(text, "COMPONENTS"):
        words = item.split()
        if words[2] not in macros:
            raise Unreadable("no LEF read for %s" % words[2])
        place = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", item)
        origin = (int(place.group(1)) / scale, int(place.group(2)) / scale)
        for pin, layer, rect in macros[words[2]]["pins"]:
            for net in [net for net, data in nets.items() if pin in data["pins"]]:
                shapes.add((net, layer), transform(rect, origin, macros[words[2]]["size"], place.group(3)),
                           ("macro pins", None) if words[2] in MACROS else ("cell pins", words[1]))
    return nets, shapes, placed_vias


# CURRENTS
def inside(point, box):
    return box[0] - EPSILON <= point[0] <= box[2] + EPSILON and box[1] - EPSILON <= point[1] <= box[3] + EPSILON


def distance(point, box):
    dx = max(box[0] - point[0], 0.0, point[0] - box[2])
    dy = max(box[1] - point[1], 0.0, point[1] - box[3])
    return math.hypot(dx, dy)


def pad(placed, layer):
    box = placed["via"]["shapes"][layer]
    x, y = placed["at"]
    return (x + box[0], y + box[1], x + box[2], y + box[3])


def wire_width(shapes, net, layer, start, end):
    horizontal = abs(start[1] - end[1]) < EPSILON
    vertical = abs(start[0] - end[0]) < EPSILON

    def across(box):
        if horizontal and not vertical:
            return box[3] - box[1]
        if vertical and not horizontal:
            return box[2] - box[0]
        return min(box[2] - box[0], box[3] - box[1])

    whole = [(across(box), kind, {owner}) for box, (kind, owner) in shapes.near((net, layer), start)
             if inside(start, box) and inside(end, box)]
    if whole:
        return max(whole, key=lambda shape: shape[:2])
    ends = [[(across(box), kind, {owner}) for box, (kind, owner) in shapes.near((net, layer), point) if inside(point, box)]
            for point in (start, end)]
    if all(ends):
        widest = [max(shapes, key=lambda shape: shape[:2]) for shapes in ends]
        width, kind, _ = min(widest, key=lambda shape: shape[:2])
        return width, kind, set.union(*(owners for _, _, owners in widest))
    return None, None, None


# A cell's supply pin is a dead end off the rail, so it carries no more than its cell's
# own current. The solver's mesh can still send the rail's current through the nodes of
# a pin, while the rail beside them carries almost none; such a pin segment is judged
# with its cells' own current, and the rest of its current as rail current.
def cell_currents(power_path):
    if not os.path.isfile(power_path):
        raise Unreadable("no instance powers in %s; the sign-off power check writes them" % power_path)
    currents = {}
    with open(power_path) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            try:
                currents[row["instance"].replace("\\", "")] = WORKLOAD_SCALE * max(float(row["total_w"]), 0.0) / SUPPLY_VOLTS
            except (KeyError, TypeError, ValueError):
                raise Unreadable("%s: row not understood: %s" % (power_path, row))
    if not currents:
        raise Unreadable("%s holds no instances" % power_path)
    return currents


def main(def_path, tech_lef, ir_folder):
    if not os.path.isdir(ir_folder) or not any(name.endswith(".current.csv") for name in os.listdir(ir_folder)):
        raise Unreadable("no current files (NET.current.csv) in %s; the sign-off ir check writes them" % ir_folder)
    layers, order, tech_vias = read_tech(tech_lef)
    macros = macro_pins([os.path.join(os.path.dirname(tech_lef), "sg13g2_stdcell.lef")]
                        + [os.path.join(SRAM_LEF, macro + ".lef") for macro in MACROS])
    nets, shapes, placed_vias = read_layout(def_path, tech_vias, layers, macros)
    own_current = cell_currents(os.path.join(os.path.dirname(os.path.abspath(ir_folder)), "power", "instances.tsv"))
    if not nets:
        raise Unreadable("%s has no supply nets" % def_path)
    cut_between = {(order[i - 1], order[i + 1]): order[i] for i in range(1, len(order) - 1) if layers[order[i]]["kind"] == "CUT"}

    worst, checked = {}, defaultdict(int)
    faults = []
    for net in sorted(nets):
        path = os.path.join(ir_folder, re.sub(r"[^\w.!-]", "_", net) + ".current.csv")
        with open(path) as stream:
            rows = list(csv.reader(stream))
        if not rows or [cell.strip() for cell in rows[0]][:7] != ["Node0 Layer", "Node0 X location", "Node0 Y location",
                                                                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]:
            raise Unreadable("%s: unexpected header %s" % (path, rows[0] if rows else "(empty file)"))
        if len(rows) < 2:
            raise Unreadable("%s holds no segments" % path)
        unmatched = []
        via_rows = []
        for number, row in enumerate(rows[1:], start=2):
            try:
                layer_a, start, layer_b, end, current = row[0], (float(row[1]), float(row[2])), row[3], (float(row[4]), float(row[5])), abs(float(row[6]))
            except (ValueError, IndexError):
                raise Unreadable("%s line %d not understood: %s" % (path, number, ",".join(row)))
            amps = WORKLOAD_SCALE * current
            if layer_a == layer_b:
                if layers.get(layer_a, {}).get("limit") is None:
                    raise Unreadable("%s has no DC current limit" % layer_a)
                width, kind, owners = wire_width(shapes, net, layer_a, start, end)
                if width is None:
                    unmatched.append("%s (%.3f, %.3f)-(%.3f, %.3f)" % (layer_a, start[0], start[1], end[0], end[1]))
                    continue
                if kind == "cell pins":
                    missing = [owner for owner in owners if owner.replace("\\", "") not in own_current]
                    if missing:
                        raise Unreadable("no power for %s" % ", ".join(missing))
                    own = max(own_current[owner.replace("\\", "")] for owner in owners)
                    if amps > own:
                        rail_key = "%s rail current in cell pins" % layer_a
                        rail_ratio = (amps - own) / (ALLOWED_SHARE * layers[layer_a]["limit"] * 1e-3 * RAIL_WIDTH)
                        rail_place = "%s %.1f mA beside %s at (%.1f, %.1f)" % (net, 1e3 * (amps - own), "/".join(sorted(owners)),
                                                                               (start[0] + end[0]) / 2, (start[1] + end[1]) / 2)
                        checked[rail_key] += 1
                        if rail_ratio > worst.get(rail_key, (-1.0,))[0]:
                            worst[rail_key] = (rail_ratio, rail_place)
                        if rail_ratio > 1.0:
                            faults.append((rail_ratio, "%s %s: %.2f of the allowed current (%s)" % (net, rail_key, rail_ratio, rail_place)))
                        amps = own
                ratio = amps / (ALLOWED_SHARE * layers[layer_a]["limit"] * 1e-3 * width)
                place = "%s %.1f mA over %.2f um at (%.1f, %.1f)" % (net, 1e3 * amps, width, (start[0] + end[0]) / 2, (start[1] + end[1]) / 2)
                key = layer_a if kind == "wires" else "%s %s" % (layer_a, kind)
            else:
                pair = tuple(sorted((layer_a, layer_b), key=lambda layer: order.index(layer) if layer in order else -1))
                if pair not in cut_between:
                    raise Unreadable("%s line %d joins %s and %s, which no cut layer joins" % (path, number, *pair))
                bottom, top = (start, end) if pair[0] == layer_a else (end, start)
                cut = cut_between[pair]
                candidates = [(distance(bottom, pad(via, pair[0])) + distance(top, pad(via, pair[1])), id(via), via)
                              for box, via in placed_vias.near((net, cut), bottom)]
                if not candidates or min(candidates)[0] > VIA_REACH:
                    unmatched.append("%s (%.3f, %.3f)" % (cut, bottom[0], bottom[1]))
                    continue
                placed = min(candidates)[2]
                placed["rows"].append((bottom, top, amps))
                via_rows.append((cut, placed))
                continue
            checked[key] += 1
            if ratio > worst.get(key, (-1.0,))[0]:
                worst[key] = (ratio, place)
            if ratio > 1.0:
                faults.append((ratio, "%s %s: %.2f of the allowed current (%s)" % (net, key, ratio, place)))

        # A via's current is the sum over its rows, shared evenly among its cuts.
        for cut, placed in {id(placed): (cut, placed) for cut, placed in via_rows}.values():
            cuts = len(placed["via"]["cuts"])
            per_cut = sum(amps for bottom, top, amps in placed["rows"]) / cuts
            ratio = per_cut / (ALLOWED_SHARE * layers[cut]["limit"] * 1e-3)
            place = "%s %.2f mA a cut over %d cuts at (%.1f, %.1f)" % (net, 1e3 * per_cut, cuts, *placed["at"])
            checked[cut] += 1
            if ratio > worst.get(cut, (-1.0,))[0]:
                worst[cut] = (ratio, place)
            if ratio > 1.0:
                faults.append((ratio, "%s %s: %.2f of the allowed current (%s)" % (net, cut, ratio, place)))
        print("%s: %d segments read from %s, %d of them matched to no wire or via; %d vias in the layout"
              % (net, len(rows) - 1, path, len(unmatched), nets[net]["vias"]))
        if unmatched:
            faults.append((math.inf, "%s: %d segments match no wire or via of the layout, such as %s" % (net, len(unmatched), "; ".join(unmatched[:3]))))

    print("worst ratio to %.0f%% of the LEF DC limit at %.2f x the workload's current:" % (100 * ALLOWED_SHARE, WORKLOAD_SCALE))
    for key in sorted(worst, key=lambda key: (order.index(key.split()[0]), key)):
        print("  %-20s %6d items, worst %5.2f: %s" % (key, checked[key], worst[key][0], worst[key][1]))
    for ratio, text in sorted(faults, reverse=True)[:30]:
        print("FAULT: " + text)
    if faults:
        print("SUPPLY EM CHECK FAILED: %d item(s)" % len(faults))
        return 1
    print("supply EM check passed")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: supply_em.py LAYOUT.def TECH.lef IR_FOLDER")
    try:
        sys.exit(main(*sys.argv[1:]))
    except (OSError, Unreadable, AttributeError, IndexError, ValueError, KeyError) as error:
        print("SUPPLY EM CHECK FAILED: cannot read the inputs: %s" % error)
        sys.exit(1)
