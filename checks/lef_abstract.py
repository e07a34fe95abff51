#!/usr/bin/env python3
import csv
import re
import sys

SIGNAL_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
BLOCKED_LAYERS = SIGNAL_LAYERS + ("TopMetal1",)
CHIP_LAYERS = ("TopVia2", "TopMetal2")
SUPPLY_LAYER = "TopMetal1"
RAILS = {"VDD": "POWER", "VSS": "GROUND"}
GRID = 0.005                 # um, manufacturing grid
SIZE_ROUNDING = 0.5          # um, tap sizes are given in whole microns
CLEARANCE = 2.0              # um, widest cut-out of an obstruction around a pin


class LefError(ValueError):
    pass


def tokens(text):
    text = re.sub(r"#.*", "", text)
    return text.replace(";", " ; ").split()


def statement(words, at):
    end = words.index(";", at)
    return words[at:end], end + 1


def geometry(words, at, shapes):
    layer = None
    while True:
        if words[at] == "END":
            return at + 1
        item, at = statement(words, at)
        if item[0] == "LAYER":
            layer = item[1]
        elif item[0] == "RECT":
            numbers = item[3:] if item[1] == "MASK" else item[1:]
            if layer is None or len(numbers) != 4:
                raise LefError("RECT without a layer or with %d numbers" % len(numbers))
            x0, y0, x1, y1 = (float(v) for v in numbers)
            shapes.append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
        else:
            raise LefError("cannot read %s in a port or obstruction" % " ".join(item))


def read_lef(path):
    words = tokens(open(path).read())
    macros = {}
    at = 0
    while at < len(words):
        if words[at] == "MACRO":
            name = words[at + 1]
            macro = {"pins": {}, "obstructions": [], "properties": {}}
            at += 2
            while words[at:at + 2] != ["END", name]:
                if words[at] == "PIN":
                    pin = {"shapes": [], "properties": {}}
                    pin_name = words[at + 1]
                    at += 2
                    while words[at:at + 2] != ["END", pin_name]:
                        if words[at] == "PORT":
                            at = geometry(words, at + 1, pin["shapes"])
                        else:
                            item, at = statement(words, at)
                            pin["properties"][item[0]] = item[1:]
                    macro["pins"][pin_name] = pin
                    at += 2
                elif words[at] == "OBS":
                    at = geometry(words, at + 1, macro["obstructions"])
                else:
                    item, at = statement(words, at)
                    macro["properties"][item[0]] = item[1:]
            macros[name] = macro
            at += 2
        elif words[at] in ("UNITS", "PROPERTYDEFINITIONS"):
            at = words.index(words[at], words.index("END", at)) + 1
        elif words[at:at + 2] == ["END", "LIBRARY"]:
            break
        else:
            item, at = statement(words, at)
    if len(macros) != 1:
        raise LefError("%d macros, expected one" % len(macros))
    return macros.popitem()


def read_pin_order(path):
    rows = [line for line in open(path) if not line.startswith("#")]
    pins = {row["pin"]: (row["edge"], float(row["x_um"]), float(row["y_um"])) for row in csv.DictReader(rows)}
    if not pins:
        raise LefError("no pins in %s" % path)
    return pins


def read_taps(path):
    text = open(path).read()
    rows = re.findall(r"^\s*(VDD|VSS)\s+TopMetal1\s+([\d,.]+)\s+((?:[\d,.]+, )*[\d,.]+)\s+([\d.]+) x ([\d.]+)\s*$", text, re.M)
    if not rows:
        raise LefError("no tap table in %s" % path)
    taps, sizes = {}, set()
    for rail, x, ys, width, length in rows:
        taps[rail] = [(float(x.replace(",", "")), float(y.replace(",", ""))) for y in ys.split(", ")]
        sizes.add((float(width), float(length)))
    if set(taps) != set(RAILS):
        raise LefError("no tap table for %s in %s" % (" and ".join(sorted(set(RAILS) - set(taps))), path))
    if len(sizes) != 1:
        raise LefError("the taps of %s differ in size" % path)
    width, length = sizes.pop()
    return width, length, taps


def overlap(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > 1e-6 and min(a[3], b[3]) - max(a[1], b[1]) > 1e-6


def uncovered(rects, box):
    """Area of box left uncovered by rects, by vertical slabs."""
    xs = sorted({box[0], box[2]} | {min(max(v, box[0]), box[2]) for r in rects for v in (r[0], r[2])})
    open_area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((max(r[1], box[1]), min(r[3], box[3])) for r in rects if r[0] <= left and r[2] >= right)
        reach = box[1]
        for low, high in spans:
            if low > reach:
                open_area += (low - reach) * (right - left)
            reach = max(reach, high)
        open_area += max(0.0, box[3] - reach) * (right - left)
    return open_area


def main(lef_path, pin_order_path, integration_path):
    name, macro = read_lef(lef_path)
    order = read_pin_order(pin_order_path)
    tap_width, tap_length, planned_taps = read_taps(integration_path)
    faults = []

    if macro["properties"].get("CLASS", [None])[0] != "BLOCK":
        faults.append("%s is not CLASS BLOCK" % name)
    if macro["properties"].get("ORIGIN", ["0", "0"]) not in (["0", "0"], ["0.0", "0.0"]):
        faults.append("origin %s, not 0 0" % " ".join(macro["properties"]["ORIGIN"]))
    size = macro["properties"].get("SIZE")
    if not size or len(size) != 3 or size[1] != "BY":
        raise LefError("%s has no SIZE" % name)
    die = (0.0, 0.0, float(size[0]), float(size[2]))
    print("macro %s, %.3f x %.3f um, %d pins, %d obstruction shapes"
          % (name, die[2], die[3], len(macro["pins"]), len(macro["obstructions"])))

    # Nothing of the chip's own layers
    for pin_name, pin in macro["pins"].items():
        for layer, _ in pin["shapes"]:
            if layer in CHIP_LAYERS:
                faults.append("pin %s has a shape on %s" % (pin_name, layer))
    for layer, rect in macro["obstructions"]:
        if layer in CHIP_LAYERS:
            faults.append("obstruction on %s at %s" % (layer, rect))

    # Signal pins on their edges
    edges = {"west": (0, die[0]), "east": (2, die[2]), "south": (1, die[1]), "north": (3, die[3])}
    signals = {pin_name: pin for pin_name, pin in macro["pins"].items() if pin_name not in RAILS}
    for pin_name in sorted(set(order) - set(signals)):
        faults.append("pin %s of the pin order is missing" % pin_name)
    for pin_name in sorted(set(signals) - set(order)):
        faults.append("pin %s is not in the pin order" % pin_name)
    on_edge = 0
    for pin_name in sorted(set(order) & set(signals)):
        edge, x, y = order[pin_name]
        shapes = signals[pin_name]["shapes"]
        if not shapes:
            faults.append("pin %s has no shape" % pin_name)
            continue
        off_layers = sorted({layer for layer, _ in shapes if layer not in SIGNAL_LAYERS})
        if off_layers:
            faults.append("pin %s has shapes on %s" % (pin_name, ", ".join(off_layers)))
        side, line = edges[edge]
        touching = [rect for _, rect in shapes if abs(rect[side] - line) <= GRID]
        if not touching:
            faults.append("pin %s does not reach the %s edge" % (pin_name, edge))
            continue
        centres = [((r[0] + r[2]) / 2, (r[1] + r[3]) / 2) for r in touching]
        if min(abs(cx - x) + abs(cy - y) for cx, cy in centres) > 2 * GRID:
            faults.append("pin %s is at (%.3f, %.3f), the pin order gives (%.3f, %.3f)"
                          % (pin_name, centres[0][0], centres[0][1], x, y))
            continue
        on_edge += 1
    print("%d of %d signal pins on their edge at the pin order's place" % (on_edge, len(order)))

    # Supply taps
    for rail, use in RAILS.items():
        pin = macro["pins"].get(rail)
        if pin is None:
            faults.append("no %s pin" % rail)
            continue
        if pin["properties"].get("USE", [None])[0] != use:
            faults.append("%s is not USE %s" % (rail, use))
        shapes = sorted(pin["shapes"], key=lambda shape: shape[1][1])
        for layer, rect in shapes:
            print("%-4s %-10s x %9.3f  y %9.3f  %6.2f x %6.2f um" % (rail, layer, (rect[0] + rect[2]) / 2,
                  (rect[1] + rect[3]) / 2, rect[2] - rect[0], rect[3] - rect[1]))
        if len(shapes) != len(planned_taps[rail]):
            faults.append("%s has %d taps, the integration notes give %d" % (rail, len(shapes), len(planned_taps[rail])))
            continue
        for (layer, rect), (x, y) in zip(shapes, sorted(planned_taps[rail], key=lambda tap: tap[1])):
            cx, cy = (rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2
            if layer != SUPPLY_LAYER:
                faults.append("%s tap at y = %.3f is on %s" % (rail, cy, layer))
            if abs(rect[2] - rect[0] - tap_width) > SIZE_ROUNDING or abs(rect[3] - rect[1] - tap_length) > SIZE_ROUNDING:
                faults.append("%s tap at y = %.3f is %.2f x %.2f um, the integration notes give %g x %g"
                              % (rail, cy, rect[2] - rect[0], rect[3] - rect[1], tap_width, tap_length))
            if abs(cx - x) > GRID or abs(cy - y) > GRID:
                faults.append("%s tap at (%.3f, %.3f), the integration notes give (%.3f, %.3f)" % (rail, cx, cy, x, y))

    # Obstructions
    # Every layer up to TopMetal1 is blocked over the die, apart from a cut-out around
    # each of its own pins, and no obstruction covers a pin.
    for layer in BLOCKED_LAYERS:
        blocks = [rect for shape_layer, rect in macro["obstructions"] if shape_layer == layer]
        pins = [(pin_name, rect) for pin_name, pin in macro["pins"].items()
                for shape_layer, rect in pin["shapes"] if shape_layer == layer]
        if not blocks:
            faults.append("no obstruction on %s" % layer)
            continue
        outside = [rect for rect in blocks if rect[0] < die[0] - GRID or rect[1] < die[1] - GRID
                   or rect[2] > die[2] + GRID or rect[3] > die[3] + GRID]
        if outside:
            faults.append("%d obstruction shapes on %s reach outside the die" % (len(outside), layer))
        covered = [pin_name for pin_name, rect in pins if any(overlap(rect, block) for block in blocks)]
        if covered:
            names = sorted(set(covered))
            faults.append("obstructions on %s cover %d pin shapes (%s)" % (layer, len(covered), ", ".join(names[:4])))
        grown = [(r[0] - CLEARANCE, r[1] - CLEARANCE, r[2] + CLEARANCE, r[3] + CLEARANCE) for _, r in pins]
        hole = uncovered(blocks + grown, die)
        if hole > 1e-3:
            faults.append("%.3f um2 of %s is open away from its pins" % (hole, layer))
        print("%-9s %5d obstruction shapes, %4d pin shapes, open away from pins %.3f um2"
              % (layer, len(blocks), len(pins), hole))
    for layer in sorted({layer for layer, _ in macro["obstructions"]} - set(BLOCKED_LAYERS) - set(CHIP_LAYERS)):
        print("note: obstructions on %s as well" % layer)

    for text in faults:
        print("FAULT: " + text)
    if faults:
        print("LEF ABSTRACT CHECK FAILED: %d fault(s)" % len(faults))
        return 1
    print("lef abstract check passed")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: lef_abstract.py ABSTRACT.lef PIN_ORDER.csv INTEGRATION.rst")
    try:
        sys.exit(main(*sys.argv[1:]))
    except (OSError, ValueError, IndexError, KeyError) as error:
        print("LEF ABSTRACT CHECK FAILED: cannot read the inputs: %s" % error)
        sys.exit(1)
