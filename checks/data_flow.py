#!/usr/bin/env python3
"""Lane input wire length and store-channel track use of a global route.

usage: data_flow.py DEF ROUTE_GUIDE MACRO_LEF...
"""
import re
import statistics
import sys

ALONG_CHANNEL = ("Metal3", "Metal5")


def fail(message):
    print(f"data_flow.py: {message}", file=sys.stderr)
    sys.exit(2)


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    if not match:
        fail(f"no {name} section in the DEF")
    return match.group(1)


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    cells = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section(text, "COMPONENTS"), re.M | re.S):
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
        if place:
            cells[match.group(1).replace("\\", "")] = (match.group(2), int(place.group(1)) / units,
                                                       int(place.group(2)) / units, place.group(3))
    pins = {}
    for match in re.finditer(r"^\s*- (\S+) \+ NET[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", section(text, "PINS"), re.M | re.S):
        pins[match.group(1).replace("\\", "")] = (int(match.group(2)) / units, int(match.group(3)) / units)
    nets = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?);", section(text, "NETS"), re.M | re.S):
        ends = re.findall(r"\( (\S+) (\S+) \)", match.group(2).split("+")[0])
        nets[match.group(1).replace("\\", "")] = [(cell.replace("\\", ""), pin) for cell, pin in ends]
    tracks = {}
    for match in re.finditer(r"^TRACKS Y (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text, re.M):
        tracks[match.group(4)] = int(match.group(3)) / units
    if not cells or not pins or not nets:
        fail(f"{path} holds no placed cells, pins or nets")
    return units, cells, pins, nets, tracks


def read_guides(path, units):
    guides = {}
    text = open(path).read()
    for match in re.finditer(r"^(\S+)\n\(\n(.*?)^\)", text, re.M | re.S):
        boxes = []
        for line in match.group(2).splitlines():
            fields = line.split()
            if len(fields) != 5:
                fail(f"unparsed guide line in {path}: {line}")
            boxes.append(tuple(int(value) / units for value in fields[:4]) + (fields[4],))
        guides[match.group(1).replace("\\", "")] = boxes
    if not guides:
        fail(f"{path} holds no guides")
    return guides


def wire_boxes(boxes):
    """Guide boxes that span more than one gcell: a wire along the box's long side."""
    cell = min(min(x1 - x0, y1 - y0) for x0, y0, x1, y1, layer in boxes)
    for x0, y0, x1, y1, layer in boxes:
        if max(x1 - x0, y1 - y0) > cell * 1.5:
            yield x0, y0, x1, y1, layer, cell


def guide_length(boxes):
    return sum(max(x1 - x0, y1 - y0) - cell for x0, y0, x1, y1, layer, cell in wire_boxes(boxes)) if boxes else 0.0


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def main():
    if len(sys.argv) < 4:
        fail(__doc__.strip().splitlines()[-1])
    units, cells, pins, nets, tracks = read_def(sys.argv[1])
    guides = read_guides(sys.argv[2], units)
    sizes = macro_sizes(sys.argv[3:])

    # LANE INPUTS
    # From each lane pin through buffers to the first register, as routed globally.
    loads = {}
    for net, ends in nets.items():
        for cell, pin in ends:
            loads.setdefault(net, []).append((cell, pin))
    drives = {}
    for net, ends in nets.items():
        for cell, pin in ends:
            if cell in cells and pin in ("X", "Y"):
                drives[cell] = net
    lanes = []
    for port in sorted(pin for pin in pins if pin.startswith("lane_data[")):
        net = next((name for name, ends in nets.items() if ("PIN", port) in ends), None)
        if net is None:
            fail(f"no net on {port}")
        length = 0.0
        register = None
        for depth in range(12):
            length += guide_length(guides.get(net, []))
            sinks = [cell for cell, pin in nets[net] if cell in cells and pin not in ("X", "Y")]
            flops = [cell for cell in sinks if "DFF" in cell or cells[cell][0].startswith("sg13g2_sdf")]
            if flops:
                register = flops[0]
                break
            buffers = [cell for cell in sinks if re.match(r"sg13g2_(buf|dlygate)", cells[cell][0])]
            if len(buffers) != 1:
                fail(f"{port}: cannot follow {net} to a register")
            net = drives[buffers[0]]
        if register is None:
            fail(f"{port}: no register within 12 buffers")
        x, y = pins[port]
        distance = abs(cells[register][1] - x) + abs(cells[register][2] - y)
        lanes.append((length, distance, port, register))
    print(f"lane inputs {len(lanes)}: guide length mean {statistics.mean(lane[0] for lane in lanes):.0f} um, "
          f"worst {max(lanes)[0]:.0f} um ({max(lanes)[2]}); pin to register mean "
          f"{statistics.mean(lane[1] for lane in lanes):.0f} um, worst {max(lane[1] for lane in lanes):.0f} um")

    # STORE CHANNELS
    # Track use along each channel between a mask macro and the expected-data macro above it.
    for slice_index in range(4):
        lower = cells.get(f"u_store.u_msk{slice_index}.u_macro")
        upper = cells.get(f"u_store.u_exp{slice_index}.u_macro")
        if not lower or not upper:
            fail(f"no store macros for slice {slice_index}")
        width, height = sizes[lower[0]]
        box = (lower[1], lower[2] + height, lower[1] + width, upper[2])
        usage = []
        for layer in ALONG_CHANNEL:
            if layer not in tracks:
                fail(f"no {layer} tracks in the DEF")
            used = 0.0
            for boxes in guides.values():
                for x0, y0, x1, y1, guide_layer, cell in wire_boxes(boxes):
                    if guide_layer != layer:
                        continue
                    y = (y0 + y1) / 2
                    if not box[1] <= y <= box[3]:
                        continue
                    used += max(0.0, min(x1, box[2]) - max(x0, box[0]))
            capacity = (box[2] - box[0]) * (box[3] - box[1]) / tracks[layer]
            usage.append(f"{layer} {100 * used / capacity:.1f}%")
        print(f"channel {slice_index} ({box[1]:.1f} to {box[3]:.1f} um): " + ", ".join(usage))


if __name__ == "__main__":
    main()
