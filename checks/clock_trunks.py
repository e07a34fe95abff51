#!/usr/bin/env python3
import json
import os
import re
import sys
from collections import defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SRAM_LEF = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_sram/lef")
MACROS = ("RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist")
TREE_CELLS = {"sg13g2_buf_": ("A", "X"), "sg13g2_inv_": ("A", "Y"),
              "sg13g2_slgcp_": ("CLK", "GCLK"), "sg13g2_lgcp_": ("CLK", "GCLK")}
# The router draws pin access at the default width. Default-width wire further than
# this from every cell and port of its net is a stretch of trunk off the rule.
TAPER_REACH = 5.0
# A default-width piece no longer than a track pitch joins a default via to the wire,
# so it is counted with the via.
VIA_STUB = 0.5


class Unreadable(Exception):
    pass


def lef_layers(path):
    """Width and smallest spacing of each routing layer, in um."""
    layers, name, kind, lines = {}, None, None, []
    for line in open(path):
        words = line.split()
        if len(words) == 2 and words[0] == "LAYER" and name is None:
            name, kind, lines = words[1], None, []
        elif name and words[:2] == ["END", name]:
            if kind == "ROUTING":
                text = "".join(lines)
                width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", text, re.M)
                spacings = [float(v) for v in re.findall(r"^\s*SPACING\s+([\d.]+)\s*;", text, re.M)]
                table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH[\s\d.]+?WIDTH\s+[\d.]+\s+([\d.]+)", text)
                if table:
                    spacings.append(float(table.group(1)))
                if not width or not spacings:
                    raise Unreadable("%s: layer %s has no width or spacing" % (path, name))
                layers[name] = (float(width.group(1)), min(spacings))
            name = None
        elif name:
            lines.append(line)
            if words[:1] == ["TYPE"]:
                kind = words[1].rstrip(";")
    if not layers:
        raise Unreadable("%s: no routing layers" % path)
    return layers


def cell_sizes(paths):
    sizes, name = {}, None
    for path in paths:
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def section(text, name):
    found = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
    if not found:
        return None
    return [" ".join(item.split()) for item in found.group(1).split(";") if item.strip()]


def read_def(path, sizes):
    text = open(path).read()
    if not text.rstrip().endswith("END DESIGN"):
        raise Unreadable("%s is cut short" % path)
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    layout = {"rules": {}, "masters": {}, "boxes": {}, "pins": {}, "nets": {}}

    for item in section(text, "NONDEFAULTRULES") or []:
        name = item.split()[1]
        layout["rules"][name] = {layer: (int(width) / scale, int(spacing) / scale if spacing else 0.0)
                                 for layer, width, spacing in
                                 re.findall(r"\+ LAYER (\S+) WIDTH (\d+)(?: DIAGWIDTH \d+)?(?: SPACING (\d+))?", item)}

    for item in section(text, "COMPONENTS"):
        words = item.split()
        layout["masters"][words[1]] = words[2]
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (\S+) (\S+) \) (\S+)", item)
        if not place:
            continue
        if words[2] not in sizes:
            raise Unreadable("no LEF size for %s" % words[2])
        width, height = sizes[words[2]]
        if place.group(3) in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(place.group(1)) / scale, int(place.group(2)) / scale
        layout["boxes"][words[1]] = (x, y, x + width, y + height)

    for item in section(text, "PINS"):
        name = item.split()[1]
        place = re.search(r"\+ LAYER \S+ \( (\S+) (\S+) \) \( (\S+) (\S+) \).*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \)", item)
        if place:
            values = [int(v) / scale for v in place.groups()]
            layout["pins"][name] = (values[4] + values[0], values[5] + values[1], values[4] + values[2], values[5] + values[3])

    for item in section(text, "NETS"):
        head = item.split(" + ")[0].split()
        name = head[1]
        connections = re.findall(r"\( (\S+) (\S+) \)", " ".join(head[2:]))
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", item)
        wiring = re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD) ", item, maxsplit=1)
        paths = re.split(r" NEW ", wiring[1].split(" + ")[0]) if len(wiring) > 1 else []
        layout["nets"][name] = {"connections": connections, "rule": rule.group(1) if rule else None,
                                "paths": paths, "scale": scale}
    return layout


def read_path(path, scale, net):
    """Wire segments of one routed path: (layer, rule, start, end); taper has rule None."""
    tokens = path.replace("(", " ( ").replace(")", " ) ").split()
    layer, rule, index, wires, points, after_via = tokens[0], "", 1, [], [], False
    while index < len(tokens):
        token = tokens[index]
        if token == "TAPER":
            rule, index = None, index + 1
        elif token in ("TAPERRULE", "STYLE", "MASK"):
            rule, index = (tokens[index + 1] if token == "TAPERRULE" else rule), index + 2
        elif token == "RECT":
            index += 7
        elif token == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            if after_via or len(values) not in (2, 3):
                raise Unreadable("net %s: wiring not understood: %s" % (net, path))
            last = points[-1] if points else (None, None)
            point = tuple(last[i] if values[i] == "*" else int(values[i]) / scale for i in (0, 1))
            if points:
                wires.append((layer, rule, points[-1], point))
            points.append(point)
            index = end + 1
        elif re.match(r"^[A-Za-z_][\w\[\]./$-]*$", token) and points:
            after_via, index = True, index + 1
        else:
            raise Unreadable("net %s: wiring not understood: %s" % (net, path))
    return wires


def near(point, box, reach):
    return box[0] - reach <= point[0] <= box[2] + reach and box[1] - reach <= point[1] <= box[3] + reach


def length(wire):
    return abs(wire[3][0] - wire[2][0]) + abs(wire[3][1] - wire[2][1])


def passing(master):
    for prefix, pins in TREE_CELLS.items():
        if master.startswith(prefix):
            return pins
    return None


def clock_trees(layout, clocks):
    """Nets of each clock's tree, and which of them are trunks.

    A clock tree is the port's net and every net that a buffer, an inverter or a clock
    gate drives from a net already in the tree. A trunk is a tree net among whose loads
    is the input of such a cell (a clock gate's CLK included). The other tree nets are
    driven by the leaf drivers and feed only registers and macros.
    """
    of_pin = defaultdict(dict)
    for net, data in layout["nets"].items():
        for inst, pin in data["connections"]:
            of_pin[inst][pin] = net
    trees = {}
    for clock in clocks:
        start = of_pin["PIN"].get(clock)
        if start is None:
            raise Unreadable("clock port %s has no net" % clock)
        nets, trunks, pending = [], set(), [start]
        while pending:
            net = pending.pop()
            if net in nets:
                continue
            nets.append(net)
            for inst, pin in layout["nets"][net]["connections"]:
                pins = passing(layout["masters"].get(inst, ""))
                if pins and pin == pins[0]:
                    trunks.add(net)
                    if pins[1] in of_pin[inst]:
                        pending.append(of_pin[inst][pins[1]])
        trees[clock] = (nets, trunks)
    return trees


def main(def_path, tech_lef):
    layers = lef_layers(tech_lef)
    sizes = cell_sizes([os.path.join(os.path.dirname(tech_lef), "sg13g2_stdcell.lef")]
                       + [os.path.join(SRAM_LEF, macro + ".lef") for macro in MACROS])
    layout = read_def(def_path, sizes)
    clocks = [clock["port"] for clock in json.load(open(os.path.join(ROOT, "design.json")))["clocks"]]

    if not layout["rules"]:
        print("%s has no NONDEFAULTRULES section" % def_path)
    for name, rule in layout["rules"].items():
        print("rule %s: %s" % (name, ", ".join("%s %g/%g" % (layer, width, spacing) for layer, (width, spacing) in rule.items())))

    faults = []
    for clock, (nets, trunks) in clock_trees(layout, clocks).items():
        counts = defaultdict(int)
        for net in nets:
            if net not in trunks:
                continue
            data = layout["nets"][net]
            data["wires"] = [wire for path in data["paths"] for wire in read_path(path, data["scale"], net)]
            rule = layout["rules"].get(data["rule"])
            used = sorted({wire[0] for wire in data["wires"]})
            if data["rule"] is None:
                faults.append("%s (%s): no non-default rule" % (net, clock))
                continue
            if rule is None:
                faults.append("%s (%s): rule %s is not defined" % (net, clock, data["rule"]))
                continue
            narrow = [layer for layer in used if layer not in layers or layer not in rule
                      or rule[layer][0] < 2 * layers[layer][0] - 1e-4 or rule[layer][1] < 2 * layers[layer][1] - 1e-4]
            if narrow:
                faults.append("%s (%s): rule %s is not double width and spacing on %s" % (net, clock, data["rule"], ", ".join(narrow)))
                continue
            if not data["wires"]:
                faults.append("%s (%s): not routed" % (net, clock))
                continue
            ends = [layout["boxes"][inst] if inst != "PIN" else layout["pins"].get(pin) for inst, pin in data["connections"]]
            ends = [box for box in ends if box]
            stray = [wire for wire in data["wires"] if wire[1] is None and length(wire) > VIA_STUB
                     and not all(any(near(point, box, TAPER_REACH) for box in ends) for point in wire[2:])]
            if stray:
                faults.append("%s (%s): %.1f um of default-width wire away from its pins, on %s: %s"
                              % (net, clock, sum(map(length, stray)), ", ".join(sorted({w[0] for w in stray})),
                                 " ".join("%s (%.3f %.3f) (%.3f %.3f)" % (w[0], *w[2], *w[3]) for w in stray)))
                continue
            counts["on rule"] += 1
            if all(wire[1] is None for wire in data["wires"]):
                counts["pin access only"] += 1
        print("%s: %d tree nets, %d trunk nets, %d on a double rule (%d of them so short that all is pin access)"
              % (clock, len(nets), len(trunks), counts["on rule"], counts["pin access only"]))

    for text in faults[:30]:
        print("FAULT: " + text)
    if faults:
        print("CLOCK TRUNK CHECK FAILED: %d trunk net(s)" % len(faults))
        return 1
    print("clock trunk check passed")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: clock_trunks.py ROUTED.def TECH.lef")
    try:
        sys.exit(main(*sys.argv[1:]))
    except (OSError, Unreadable, AttributeError, IndexError, ValueError, KeyError) as error:
        print("CLOCK TRUNK CHECK FAILED: cannot read the inputs: %s" % error)
        sys.exit(1)
