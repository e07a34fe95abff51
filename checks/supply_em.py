#!/usr/bin/env python3
import bisect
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
RAIL_LAYER = "Metal1"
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
    rails, feeds = defaultdict(list), defaultdict(list)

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
                if via["bottom"] == RAIL_LAYER:
                    box = via["shapes"][RAIL_LAYER]
                    feeds[net].append((x + box[0], y + box[1], x + box[2], y + box[3]))
                cut_box = via["shapes"][via["bottom"]]
                placed = {"at": (x, y), "via": via, "rows": []}
                placed_vias.add((net, via["cut"]), (x + cut_box[0] - VIA_REACH, y + cut_box[1] - VIA_REACH,
                                                    x + cut_box[2] + VIA_REACH, y + cut_box[3] + VIA_REACH), placed)
                nets[net]["vias"] += 1
            elif len(points) >= 2 and width > 0:
                if layer == RAIL_LAYER:
                    for start, end in zip(points, points[1:]):
                        if abs(start[1] - end[1]) > EPSILON:
                            raise Unreadable("%s wire of %s is not a horizontal rail: %s" % (layer, net, path[:120]))
                        rails[(net, start[1])].append((min(start[0], end[0]), max(start[0], end[0]), width))
                for start, end in zip(points, points[1:]):
                    half = width / 2
                    box = (min(start[0], end[0]) - half, min(start[1], end[1]) - half,
                           max(start[0], end[0]) + half, max(start[1], end[1]) + half)
                    shapes.add((net, layer), box, ("wires", None))
            else:
                raise Unreadable("special wiring of %s not understood: %s" % (net, path[:120]))

    # cells on the rails
    rail_rows = {net: sorted({y for rail_net, y in rails if rail_net == net}) for net in nets}
    reach = max([width / 2 for pieces in rails.values() for _, _, width in pieces] or [0.0]) + EPSILON
    taps, stranded = defaultdict(list), []
    for item in section(text, "COMPONENTS"):
        words = item.split()
        if words[2] not in macros:
            raise Unreadable("no LEF read for %s" % words[2])
        place = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", item)
        origin = (int(place.group(1)) / scale, int(place.group(2)) / scale)
        spans = defaultdict(dict)
        for pin, layer, rect in macros[words[2]]["pins"]:
            for net in [net for net, data in nets.items() if pin in data["pins"]]:
                box = transform(rect, origin, macros[words[2]]["size"], place.group(3))
                shapes.add((net, layer), box, ("macro pins", None) if words[2] in MACROS else ("cell pins", words[1]))
                if layer != RAIL_LAYER or words[2] in MACROS:
                    continue
                rows = rail_rows[net]
                found = spans[net]
                for y in rows[bisect.bisect_left(rows, box[1] - reach):bisect.bisect_right(rows, box[3] + reach)]:
                    half = min(width for _, _, width in rails[(net, y)]) / 2
                    if y - half <= box[3] + EPSILON and y + half >= box[1] - EPSILON:
                        span = found.get(y)
                        found[y] = (box[0], box[2]) if span is None else (min(span[0], box[0]), max(span[1], box[2]))
        for net, found in spans.items():
            if not found:
                stranded.append("%s pin of %s" % (net, words[1]))
            for y, span in found.items():
                taps[(net, y)].append((words[1], span[0], span[1]))
    return nets, shapes, placed_vias, {"rails": rails, "feeds": feeds, "taps": taps, "stranded": stranded}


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


# RAIL LINE MODEL
def merge(spans):
    merged = []
    for low, high, *rest in sorted(spans):
        if merged and low <= merged[-1][1] + EPSILON:
            merged[-1] = [merged[-1][0], max(merged[-1][1], high)] + [min(a, b) for a, b in zip(merged[-1][2:], rest)]
        else:
            merged.append([low, high] + rest)
    return merged


def line_shares(low, high, amps, start, end, west_sink, east_sink):
    """Current that one source between low and high sends to each end of the stretch start to end."""
    if high - low > EPSILON:
        amps *= max(0.0, min(high, end) - max(low, start)) / (high - low)
    where = min(max((max(low, start) + min(high, end)) / 2, start), end)
    if west_sink and east_sink:
        east = amps * (where - start) / (end - start)
        return amps - east, east
    return (amps, 0.0) if west_sink else (0.0, amps)


def rail_items(model, own_current, limit):
    """Judge every Metal1 rail stretch between its Via1 arrays as a uniform line with ideal sinks."""
    if not model["rails"]:
        raise Unreadable("no %s rails in the special wiring" % RAIL_LAYER)
    items, faults = [], ["%s meets no %s rail" % (name, RAIL_LAYER) for name in model["stranded"]]
    missing = sorted({name for taps in model["taps"].values() for name, _, _ in taps if name.replace("\\", "") not in own_current})
    if missing:
        more = " and %d more cells on the rails" % (len(missing) - 3) if len(missing) > 3 else ""
        raise Unreadable("no power row for %s%s" % (", ".join(missing[:3]), more))
    for (net, y), pieces in sorted(model["rails"].items()):
        pads = merge((box[0], box[2]) for box in model["feeds"][net] if box[1] <= y + EPSILON and box[3] >= y - EPSILON)
        taps = [(name, low, high, own_current[name.replace("\\", "")]) for name, low, high in model["taps"][(net, y)]]
        placed = set()
        for line_start, line_end, width in merge(pieces):
            sinks = [pad for pad in pads if pad[1] >= line_start - EPSILON and pad[0] <= line_end + EPSILON]
            cells = sorted((tap for tap in taps if tap[2] > line_start - EPSILON and tap[1] < line_end + EPSILON), key=lambda tap: tap[1])
            lows = [tap[1] for tap in cells]
            widest = max([tap[2] - tap[1] for tap in cells] or [0.0])
            placed.update(name for name, _, _, _ in cells)
            if not sinks:
                faults.append("%s rail at y = %.2f from x = %.2f to %.2f meets no Via1 array, so its %d cells (%.1f uA) have no path to the grid"
                              % (net, y, line_start, line_end, len(cells), 1e6 * sum(tap[3] for tap in cells)))
                continue

            # stretches between arrays, and the ends beyond the outer arrays, which feed one array alone
            edges = [(line_start, False)] + [(edge, True) for pad in sinks for edge in pad] + [(line_end, False)]
            for (start, west_sink), (end, east_sink) in zip(edges[0::2], edges[1::2]):
                if end - start <= EPSILON:
                    continue
                # Each cell's current is taken both at its centre and spread evenly over its width, and each
                # end of the stretch gets the larger sum. The two agree for a cell inside the stretch, but where
                # a cell overlaps an array's pad the centre alone can put its whole current inside the pad.
                centre, spread = [0.0, 0.0], [0.0, 0.0]
                for name, low, high, amps in cells[bisect.bisect_left(lows, start - widest - EPSILON):bisect.bisect_right(lows, end + EPSILON)]:
                    low, high = max(low, line_start), min(high, line_end)
                    if high < start - EPSILON or low > end + EPSILON:
                        continue
                    middle = (low + high) / 2
                    if start - EPSILON <= middle <= end + EPSILON:
                        centre = [total + share for total, share in zip(centre, line_shares(middle, middle, amps, start, end, west_sink, east_sink))]
                    spread = [total + share for total, share in zip(spread, line_shares(low, high, amps, start, end, west_sink, east_sink))]
                ends = [(max(centre[0], spread[0]), start, "east")] if west_sink else []
                ends += [(max(centre[1], spread[1]), end, "west")] if east_sink else []
                amps, at, side = max(ends)
                items.append((amps / (limit * width),
                              "%s %.1f uA from the %s over %.1f um at (%.1f, %.1f)" % (net, 1e6 * amps, side, end - start, at, y)))
        for name, low, high, amps in taps:
            if name not in placed:
                faults.append("%s pin of %s lies beside the %s rail pieces at y = %.2f" % (net, name, RAIL_LAYER, y))
    return items, faults


def main(def_path, tech_lef, ir_folder):
    if not os.path.isdir(ir_folder) or not any(name.endswith(".current.csv") for name in os.listdir(ir_folder)):
        raise Unreadable("no current files (NET.current.csv) in %s; the sign-off ir check writes them" % ir_folder)
    layers, order, tech_vias = read_tech(tech_lef)
    macros = macro_pins([os.path.join(os.path.dirname(tech_lef), "sg13g2_stdcell.lef")]
                        + [os.path.join(SRAM_LEF, macro + ".lef") for macro in MACROS])
    nets, shapes, placed_vias, rail_model = read_layout(def_path, tech_vias, layers, macros)
    own_current = cell_currents(os.path.join(os.path.dirname(os.path.abspath(ir_folder)), "power", "instances.tsv"))
    if not nets:
        raise Unreadable("%s has no supply nets" % def_path)
    cut_between = {(order[i - 1], order[i + 1]): order[i] for i in range(1, len(order) - 1) if layers[order[i]]["kind"] == "CUT"}

    worst, checked = {}, defaultdict(int)
    faults = []

    # The solver's rail currents miss the current that the rail carries beside the Via1 arrays,
    # so the rails are also judged on their own metal.
    line_key = "%s rails, line model" % RAIL_LAYER
    items, unfed = rail_items(rail_model, own_current, ALLOWED_SHARE * layers[RAIL_LAYER]["limit"] * 1e-3)
    for ratio, place in items:
        checked[line_key] += 1
        if ratio > worst.get(line_key, (-1.0,))[0]:
            worst[line_key] = (ratio, place)
        if ratio > 1.0:
            faults.append((ratio, "%s: %.2f of the allowed current (%s)" % (line_key, ratio, place)))
    faults += [(math.inf, fault) for fault in unfed]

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
