#!/usr/bin/env python3
import os
import re
import sys
from collections import Counter, defaultdict

CELL_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef")
SRAM_LEF = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_sram/lef")
MACRO = r"RM_IHPSG13_\w+"
EXEMPT = [
    ("fill", r"sg13g2_fill_\d+"),
    ("decap", r"sg13g2_decap_\d+"),
    ("tie", r"sg13g2_tie(hi|lo)"),
    ("antenna", r"sg13g2_antenna\w*"),
]


class Unreadable(Exception):
    pass


# LEF
def read_masters(paths):
    """Size, class and signal pins of every cell and macro."""
    masters = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = {"size": None, "class": "", "outputs": set(), "inputs": set()}
                masters[words[1]] = macro
                name, pin = words[1], None
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = " ".join(words[1:])
            elif words[0] == "SIZE" and pin is None:
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and len(words) > 1:
                pin = {"name": words[1], "direction": None, "use": "SIGNAL"}
            elif pin and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin and words[0] == "USE":
                pin["use"] = words[1]
            elif pin and words == ["END", pin["name"]]:
                if pin["use"] not in ("POWER", "GROUND"):
                    if pin["direction"] in ("OUTPUT", "INOUT"):
                        macro["outputs"].add(pin["name"])
                    if pin["direction"] in ("INPUT", "INOUT", None):
                        macro["inputs"].add(pin["name"])
                pin = None
            elif words == ["END", name]:
                if macro["size"] is None:
                    raise Unreadable("%s: macro %s has no SIZE" % (path, name))
                macro = None
    if not masters:
        raise Unreadable("no macros read from %s" % " ".join(paths))
    return masters


def default_lefs(def_path):
    """The cell LEF and the SRAM LEF of every macro master that the layout places."""
    text = open(def_path).read()
    macros = sorted(set(re.findall(r"^\s*- \S+ (%s) " % MACRO, text, re.M)))
    return [CELL_LEF] + [os.path.join(SRAM_LEF, macro + ".lef") for macro in macros]


# DEF
def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def section(text, name):
    start = re.search(r"^%s (\d+) ;" % name, text, re.M)
    if not start:
        return None, []
    end = text.find("\nEND %s" % name, start.end())
    if end < 0:
        raise Unreadable("section %s has no end" % name)
    items = [item for item in text[start.end():end].split(";") if item.strip()]
    return int(start.group(1)), items


def read_def(path, masters):
    text = open(path).read()
    if not text.rstrip().endswith("END DESIGN"):
        raise Unreadable("%s is cut short" % path)
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    layout = {"cells": {}, "ports": {}, "nets": {}, "pins_of": defaultdict(dict), "chained": set(),
              "dangling": [], "problems": []}

    declared, items = section(text, "COMPONENTS")
    for item in items:
        words = item.split()
        if words[0] != "-" or len(words) < 3:
            raise Unreadable("unread component: %s" % " ".join(words)[:80])
        name, master = unescape(words[1]), words[2]
        if master not in masters:
            raise Unreadable("master %s of %s is in no LEF read" % (master, name))
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", item)
        box = None
        if place:
            x, y = int(place.group(1)) / scale, int(place.group(2)) / scale
            width, height = masters[master]["size"]
            if place.group(3) in ("E", "W", "FE", "FW"):
                width, height = height, width
            box = (x, y, x + width, y + height)
        layout["cells"][name] = {"master": master, "box": box, "orient": place.group(3) if place else None}
    if declared is None:
        raise Unreadable("%s has no COMPONENTS section" % path)
    if declared != len(layout["cells"]):
        layout["problems"].append("%s declares %d components, %d read" % (path, declared, len(layout["cells"])))

    declared, items = section(text, "PINS")
    for item in items:
        words = item.split()
        direction = re.search(r"\+ DIRECTION (\w+)", item)
        layout["ports"][unescape(words[1])] = direction.group(1) if direction else "INOUT"

    declared, items = section(text, "NETS")
    if declared is None:
        raise Unreadable("%s has no NETS section" % path)
    for item in items:
        head = re.split(r"\s\+\s", item, maxsplit=1)[0].split()
        if head[0] != "-" or len(head) < 2:
            raise Unreadable("unread net: %s" % " ".join(head)[:80])
        net = unescape(head[1])
        connections = []
        for inst, pin in re.findall(r"\( (\S+) (\S+) \)", " ".join(head[2:])):
            inst = unescape(inst)
            if inst == "PIN":
                connections.append((inst, pin))
                continue
            if inst not in layout["cells"]:
                layout["dangling"].append((net, inst))
                continue
            master = masters[layout["cells"][inst]["master"]]
            if pin not in master["inputs"] | master["outputs"]:
                raise Unreadable("net %s connects pin %s, which %s has no signal pin of that name" % (net, pin, layout["cells"][inst]["master"]))
            layout["pins_of"][inst][pin] = net
            connections.append((inst, pin))
        layout["nets"][net] = connections
    if declared != len(layout["nets"]):
        layout["problems"].append("%s declares %d nets, %d read" % (path, declared, len(layout["nets"])))

    declared, items = section(text, "SCANCHAINS")
    for item in items:
        layout["chained"].update(unescape(inst) for inst in re.findall(r"\( (\S+)[^)]*\)", item))
    return layout


def read_spare_list(path):
    names = []
    for number, line in enumerate(open(path), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        if len(text.split()) != 1:
            raise Unreadable("%s line %d: one instance name a line, not '%s'" % (path, number, text))
        names.append(unescape(text))
    if len(set(names)) != len(names):
        twice = sorted({name for name in names if names.count(name) > 1})
        raise Unreadable("%s lists %s more than once" % (path, ", ".join(twice[:5])))
    return set(names)


def loads_on(layout, masters, net, driver):
    """Input pins of other instances, and output ports, on a net."""
    found = []
    for inst, pin in layout["nets"].get(net, []):
        if inst == "PIN":
            if layout["ports"].get(pin, "INOUT") != "INPUT":
                found.append((inst, pin))
        elif inst != driver and pin in masters[layout["cells"][inst]["master"]]["inputs"]:
            found.append((inst, pin))
    return found


def exemption(master, masters):
    """Why a master is exempt from the check, or None."""
    for label, pattern in EXEMPT:
        if re.fullmatch(pattern, master):
            return label
    return {"CORE WELLTAP": "tap", "CORE SPACER": "fill", "CORE ANTENNACELL": "antenna"}.get(masters[master]["class"])


def main(def_path, list_path, lef_paths):
    spares = read_spare_list(list_path)
    masters = read_masters(lef_paths or default_lefs(def_path))
    layout = read_def(def_path, masters)
    if layout["dangling"]:
        net, inst = layout["dangling"][0]
        layout["problems"].append("%d net connections name no component, the first %s on net %s" % (len(layout["dangling"]), inst, net))
    if layout["problems"]:
        raise Unreadable(", ".join(layout["problems"]))

    # CELLS THAT DRIVE NOTHING
    dead, skipped, checked = [], Counter(), 0
    for name, cell in sorted(layout["cells"].items()):
        label = "spare" if name in spares else exemption(cell["master"], masters)
        if label:
            skipped[label] += 1
            continue
        checked += 1
        outputs = masters[cell["master"]]["outputs"]
        if not any(loads_on(layout, masters, layout["pins_of"][name][pin], name)
                   for pin in outputs if pin in layout["pins_of"][name]):
            dead.append((name, cell))

    for name, cell in dead:
        if cell["box"]:
            place = "at (%.3f, %.3f) %s" % (cell["box"][0], cell["box"][1], cell["orient"])
        else:
            place = "not placed"
        print("DEAD: %s %s %s" % (name, cell["master"], place))

    # Abandoned cells stay placed, so a listed name that the layout lacks means a stale list.
    missing = sorted(spares - set(layout["cells"]))
    if missing:
        print("FAULT: %d listed spare cells are not in the layout: %s" % (len(missing), " ".join(missing[:10])))

    print("%s cells checked, exempt: %s" % (format(checked, ","), ", ".join(
        "%s %s" % (label, format(skipped[label], ",")) for label in ("spare", "fill", "decap", "tie", "antenna", "tap"))))
    if dead or missing:
        print("DEAD CELL CHECK FAILED: %s cell(s) drive no load, %d listed spare(s) missing" % (format(len(dead), ","), len(missing)))
        return 1
    print("dead cell check passed: every checked cell drives a load")
    return 0


if __name__ == "__main__":
    if len(sys.argv) < 3:
        sys.exit("usage: dead_cells.py ROUTED.def SPARE_LIST [CELL.lef ...]")
    try:
        sys.exit(main(sys.argv[1], sys.argv[2], sys.argv[3:]))
    except (OSError, Unreadable, AttributeError, IndexError, ValueError) as error:
        print("DEAD CELL CHECK FAILED: cannot read the inputs: %s" % error)
        sys.exit(2)
