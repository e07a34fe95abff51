#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import statistics
import sys

EDGES = (("west", "y"), ("east", "y"), ("south", "x"), ("north", "x"))
INTERFACES = {"sequencer": "sequencer", "fail": "fail stream, status", "lanes": "lanes", "tap": "TAP", "scan": "scan"}
EM_SHOWN = 0.5               # layers whose worst ratio is below this are summed up in one line
BLOCK = re.compile(r"^\.\. generated (\w+): begin\n.*?^\.\. generated \1: end\n", re.S | re.M)


class Unparsed(Exception):
    pass


def table(header, rows, title):
    """A reStructuredText simple table under a table directive."""
    cells = [header] + rows
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "   " + " ".join("=" * width for width in widths)
    line = lambda row: ("   " + " ".join(cell.ljust(width) for cell, width in zip(row, widths))).rstrip()
    return [".. table:: " + title, "", rule, line(header), rule] + [line(row) for row in rows] + [rule]


# PINS
def split(name):
    found = re.match(r"^(.*)\[(\d+)\]$", name)
    return (found.group(1), int(found.group(2))) if found else (name, None)


def groups(pins):
    """Runs of one bus, pairs of buses that alternate bit by bit, and lists of single pins."""
    result, index = [], 0
    while index < len(pins):
        base, bit = split(pins[index][0])
        partner = split(pins[index + 1][0]) if index + 1 < len(pins) else (None, None)
        end = index
        if bit is not None and partner[1] == bit and partner[0] != base:
            while end + 3 < len(pins) and split(pins[end + 2][0]) == (base, split(pins[end][0])[1] + 1) \
                    and split(pins[end + 3][0]) == (partner[0], split(pins[end][0])[1] + 1):
                end += 2
            if end > index:
                result.append(("%s[k], %s[k] alternating, k = %d to %d" % (base, partner[0], bit, split(pins[end][0])[1]),
                               pins[index:end + 2]))
                index = end + 2
                continue
        if bit is not None:
            while end + 1 < len(pins) and split(pins[end + 1][0]) == (base, split(pins[end][0])[1] + 1):
                end += 1
            if end > index:
                result.append(("%s[%d] to %s[%d]" % (base, bit, base, split(pins[end][0])[1]), pins[index:end + 1]))
                index = end + 1
                continue

        def starts_run(at):
            here, following = split(pins[at][0]), split(pins[at + 1][0]) if at + 1 < len(pins) else (None, None)
            return here[1] is not None and following[1] is not None and (following[0] == here[0] or following[1] == here[1])
        prefix = pins[index][0].split("_")[0]
        while end + 1 < len(pins) and not starts_run(end + 1) and pins[end + 1][0].split("_")[0] == prefix:
            end += 1
        result.append((", ".join(name for name, _ in pins[index:end + 1]), pins[index:end + 1]))
        index = end + 1
    return result


def pin_tables(path, run):
    try:
        rows = [row for row in csv.reader(open(path)) if row and not row[0].startswith("#")]
    except OSError as error:
        raise Unparsed(str(error))
    if not rows or rows[0] != ["edge", "order", "pin", "x_um", "y_um"]:
        raise Unparsed("%s has no pin order header" % path)
    edges = {}
    for row in rows[1:]:
        try:
            edges.setdefault(row[0], []).append((int(row[1]), row[2], float(row[3]), float(row[4])))
        except (ValueError, IndexError):
            raise Unparsed("%s: line not understood: %s" % (path, ",".join(row)))
    if not edges:
        raise Unparsed("%s lists no pin" % path)
    lines = []
    for edge, axis in EDGES:
        if edge not in edges:
            continue
        placed = sorted(edges[edge])
        pins = [(name, x if axis == "x" else y) for _, name, x, y in placed]
        rows = []
        position = 0
        for label, members in groups(pins):
            steps = [b[1] - a[1] for a, b in zip(members, members[1:])]
            rows.append(["%d" % position if len(members) == 1 else "%d-%d" % (position, position + len(members) - 1),
                         label, "%.2f" % members[0][1], "%.2f" % members[-1][1],
                         "%.2f" % statistics.median(steps) if steps else ""])
            position += len(members)
        title = "%s edge, %d pins in order of rising %s, run %s (generated)" % (edge.capitalize(), len(pins), axis, run)
        lines += table(["Order", "Pins", "From %s (um)" % axis, "To %s (um)" % axis, "Pitch (um)"], rows, title) + [""]
    return lines[:-1]


# TAPS
def tap_table(path, run):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unparsed(str(error))
    if not re.search(r"^tap position check passed$", text, re.M):
        raise Unparsed("%s: the tap position check did not pass" % path)
    taps = {}
    for match in re.finditer(r"^(VDD|VSS)\s+\d+\s+(\S+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)$", text, re.M):
        taps.setdefault(match.group(1), []).append((match.group(2), float(match.group(3)), float(match.group(4)),
                                                    float(match.group(5)), float(match.group(6))))
    die = re.search(r"^die ([\d.]+) x ([\d.]+) um", text, re.M)
    if sorted(taps) != ["VDD", "VSS"] or not die:
        raise Unparsed("%s: tap table not understood" % path)
    rows = []
    for rail, found in sorted(taps.items()):
        layers = {tap[0] for tap in found}
        xs = {"%.3f" % tap[1] for tap in found}
        sizes = {"%.2f x %.2f" % (tap[3], tap[4]) for tap in found}
        if len(layers) != 1 or len(xs) != 1 or len(sizes) != 1:
            raise Unparsed("%s: the taps of %s differ in layer, x or size" % (path, rail))
        rows.append([rail, layers.pop(), xs.pop(), ", ".join("{:,.3f}".format(tap[2]) for tap in sorted(found, key=lambda tap: tap[2])),
                     sizes.pop()])
    title = "Supply taps, centres from the die's south-west corner, die %s x %s um, run %s (generated)" % (
        "{:,.2f}".format(float(die.group(1))), "{:,.2f}".format(float(die.group(2))), run)
    return table(["Rail", "Layer", "x (um)", "y (um)", "Size (um)"], rows, title)


# CLOCKS
def sessions(figures, mode):
    found = [session for session in figures["clocks"] if session["mode"] == mode]
    if sorted(session["corner"] for session in found) != ["fast", "slow"]:
        raise Unparsed("the reports have no %s clock tables at both corners" % mode)
    return sorted(found, key=lambda session: session["corner"], reverse=True)


def clock_table(figures, run):
    rows = []
    functional = sessions(figures, "func")
    for clock in functional[0]["clocks"]:
        for session in functional:
            data = session["clocks"][clock]
            macros = "%.3f to %.3f" % (data["macro_min"], data["macro_max"]) if data["macros"] else "none"
            rows.append([clock, session["corner"], "%d" % data["flops"], "%.3f" % data["reference"], "%.3f" % data["min"],
                         "%.3f" % data["max"], "%.3f" % (data["max"] - data["min"]), macros])
    shifted = sessions(figures, "shift")
    difference = max(abs(shift["clocks"][clock][key] - func["clocks"][clock][key])
                     for func, shift in zip(functional, shifted) for clock in func["clocks"] for key in ("reference", "min", "max"))
    title = "Clock insertion delay from the pin (ns), functional mode, run %s (generated)" % run
    lines = table(["Clock", "Corner", "Flops", "Mean", "Min", "Max", "Skew", "SRAM clock pins"], rows, title)
    if difference < 0.0005:
        return lines + ["", "In scan shift the trees give the same figures."]
    return lines + ["", "In scan shift the trees give these figures within %.0f ps." % (1e3 * difference)]


def port_table(figures, run):
    rows = []
    order = list(INTERFACES)
    for mode in ("func", "shift"):
        slow, fast = sessions(figures, mode)
        fast_ports = {(port["clock"], port["interface"], port["direction"]): port for port in fast["ports"]}
        ranked = sorted(slow["ports"], key=lambda port: (order.index(port["interface"]) if port["interface"] in order else len(order),
                                                        port["clock"], port["direction"]))
        for port in ranked:
            other = fast_ports.get((port["clock"], port["interface"], port["direction"]))
            if other is None or other["registers"] != port["registers"]:
                raise Unparsed("the %s port registers of %s differ between the corners" % (port["interface"], port["clock"]))
            rows.append([port["clock"], INTERFACES.get(port["interface"], port["interface"]),
                         "inputs" if port["direction"] == "in" else "outputs", "%d" % port["registers"],
                         "%.3f to %.3f" % (port["min"], port["max"]), "%+.3f" % port["offset"],
                         "%.3f to %.3f" % (other["min"], other["max"]), "%+.3f" % other["offset"]])
    title = "Clock arrival at the port registers (ns from the pin), run %s (generated)" % run
    return table(["Clock", "Interface", "Ports", "Registers", "Slow", "Slow from mean", "Fast", "Fast from mean"], rows, title)


# RESULTS
def timing_table(figures, run):
    rows = []
    for mode, roles in figures["timing"].items():
        for role in ("slow", "fast"):
            entry = roles[role]
            rows.append([mode, entry["corner"], "%+.3f" % entry["setup"]["slack"], entry["setup"]["worst"]["group"],
                         "%+.3f" % entry["hold"]["slack"], entry["hold"]["worst"]["group"]])
    ran = [name for name in figures["ran"] if name != "lock"]
    if figures["not_run"]:
        scope = "the sign-off groups %s only" % (", ".join(ran[:-1]) + " and " + ran[-1] if len(ran) > 1 else ran[0])
    else:
        scope = "every sign-off group"
    title = "Worst slack (ns), extracted parasitics, run %s (generated)" % run
    lines = table(["Mode", "Corner", "Setup", "Setup group", "Hold", "Hold group"], rows, title)
    lines += ["", "Run %s ran %s, with the verdict %s." % (run, scope, figures["verdict"])]
    if any(entry[side]["worst"]["group"] == "path delay" for roles in figures["timing"].values()
           for entry in roles.values() for side in ("setup", "hold")):
        lines[-1] += " The group path delay holds the bounded crossings and reset paths."
    return lines


def supply_tables(figures, run):
    ir = figures["ir"]
    rows = [[rail, "%.2f" % data["millivolts"], "%.3f" % data["percent"], "%.3f" % data["percent_scaled"],
             "%s (%.1f, %.1f)" % (data["instance"], data["x"], data["y"])] for rail, data in ir["rails"].items()]
    title = "Static IR drop at %.1f mW, run %s, estimate (generated)" % (ir["power_mw"], run)
    lines = table(["Rail", "Drop (mV)", "At peak (%)", "At 1.25 x peak (%)", "Worst at (um)"], rows, title) + [""]

    em = figures["em"]
    shown = [(layer, data) for layer, data in em["layers"].items() if data["ratio"] >= EM_SHOWN]
    rows = [[layer, "{:,}".format(data["items"]), "%.2f" % data["ratio"], data["where"]] for layer, data in shown]
    title = "Supply EM, worst ratio to the derated limit by layer, run %s, estimate (generated)" % run
    lines += table(["Layer", "Items", "Worst", "Where"], rows, title) + [""]
    rest = len(em["layers"]) - len(shown)
    summary = "%d items are over the limit." % em["over"] if em["over"] else "No item is over the limit."
    if rest:
        summary += " The other %d layers and via layers stay below %.1f." % (rest, EM_SHOWN)
    return lines + [summary]


# MAIN
def main():
    parser = argparse.ArgumentParser(description="rewrite the generated tables of the integration notes")
    parser.add_argument("--reports", required=True, help="folder of the hand-off reports")
    parser.add_argument("--run", required=True, help="name of the sign-off run, as the run records give it")
    parser.add_argument("document")
    options = parser.parse_args()

    try:
        figures = json.load(open(os.path.join(options.reports, "figures.json")))
    except (OSError, ValueError) as error:
        raise Unparsed(str(error))
    blocks = {
        "pins": pin_tables(os.path.join(options.reports, "pin_order.csv"), options.run),
        "taps": tap_table(os.path.join(options.reports, "taps.rpt"), options.run),
        "clocks": clock_table(figures, options.run),
        "ports": port_table(figures, options.run),
        "timing": timing_table(figures, options.run),
        "supply": supply_tables(figures, options.run),
    }

    text = open(options.document).read()
    found = {match.group(1) for match in BLOCK.finditer(text)}
    if found != set(blocks):
        raise Unparsed("%s has the generated blocks %s, expected %s" % (options.document, sorted(found), sorted(blocks)))
    text = BLOCK.sub(lambda match: "\n".join([".. generated %s: begin" % match.group(1), ""] + blocks[match.group(1)]
                                             + ["", ".. generated %s: end" % match.group(1)]) + "\n", text)
    with open(options.document + ".part", "w") as stream:
        stream.write(text)
    os.replace(options.document + ".part", options.document)
    print("%s: %d tables rewritten from run %s" % (options.document, len(blocks), options.run))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Unparsed as error:
        print("INTEGRATION TABLES FAILED: %s" % error)
        sys.exit(1)
