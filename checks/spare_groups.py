#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
from collections import Counter, defaultdict

from dead_cells import MACRO, Unreadable, default_lefs, exemption, loads_on, read_def, read_masters, read_spare_list

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
REACH = 200.0                # um, Manhattan, to the centre of every cell of one group
TIE_FANOUT = 8
CHANNEL_GROUPS = 2
STORE_MACRO = "RM_IHPSG13_2P_256x32_c2_bm_bist"
LOG_MACRO = "RM_IHPSG13_1P_256x64_c2_bm_bist"
CHANNEL_HEIGHT = 80.0        # um between the two macros of a pair
BACK_TO_BACK = 15.0          # um between store pairs
TOLERANCE = 0.5              # um

# GROUP ROLES
FLOPS = ("flop0", "flop1")
GATES = {
    "nand0": "sg13g2_nand2_1", "nand1": "sg13g2_nand2_1",
    "nor0": "sg13g2_nor2_1", "nor1": "sg13g2_nor2_1",
    "inv0": "sg13g2_inv_1", "inv1": "sg13g2_inv_1",
    "mux": "sg13g2_mux2_1", "aoi": "sg13g2_a21oi_1", "oai": "sg13g2_o21ai_1",
    "xor": "sg13g2_xor2_1", "buf": "sg13g2_buf_4",
}
TIES_LOW = ("tielo0", "tielo1", "tielo2")
TIE_HIGH = "tiehi"
ROLES = FLOPS + tuple(GATES) + TIES_LOW + (TIE_HIGH,)
SCAN_FLOP = "sg13g2_sdfrbpq_1"
TCK_FLOP = "sg13g2_dfrbpq_1"
TCK = "jtag_tck"
MEMBER = re.compile(r"spare_g(\d{2,})_(\w+)")

# CLOCK TREE CELLS
PASSING = {"sg13g2_buf_": "A", "sg13g2_inv_": "A"}
CLOCK_GATES = ("sg13g2_slgcp_", "sg13g2_lgcp_")


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def bounds(boxes):
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def inside(box, area):
    return all(box[i] >= area[i] - 1e-3 for i in (0, 1)) and all(box[i] <= area[i] + 1e-3 for i in (2, 3))


def driver_of(layout, masters, net):
    found = []
    for inst, pin in layout["nets"].get(net, []):
        if inst == "PIN":
            if layout["ports"].get(pin) in ("INPUT", "INOUT"):
                found.append((inst, pin))
        elif pin in masters[layout["cells"][inst]["master"]]["outputs"]:
            found.append((inst, pin))
    return found


# GROUPS
def read_groups(spares, layout, faults, released=None):
    groups, strangers = defaultdict(dict), []
    for name in sorted(spares if released is None else released):
        member = MEMBER.fullmatch(name)
        if not member:
            continue
        if member.group(2) not in ROLES:
            strangers.append(name)
            continue
        groups[member.group(1)][member.group(2)] = name
    if strangers:
        faults.append("%d listed names have a group prefix but no group role, such as %s"
                      % (len(strangers), " ".join(strangers[:4])))
    unlisted = sorted(name for name in layout["cells"] if MEMBER.fullmatch(name) and name not in spares
                      and (released is None or name not in released))
    if unlisted:
        faults.append("%d cells are placed as spare group cells but are not on the spare list, such as %s"
                      % (len(unlisted), " ".join(unlisted[:4])))

    # Groups are numbered from 00 up, so a gap means a group lost from the list.
    numbers = sorted(int(number) for number in groups)
    gaps = sorted(set(range(len(numbers))) - set(numbers))
    if gaps:
        faults.append("the spare list has no group %s" % ", ".join("g%02d" % number for number in gaps[:10]))
    return groups


def check_group(number, members, layout, masters, faults, used, taken=()):
    """Checks one group, and returns True when it is whole and placed."""
    label = "group g%s" % number
    if taken:
        return check_used_group(label, members, layout, masters, faults, taken)
    lacking = [role for role in ROLES if role not in members]
    if lacking:
        faults.append("%s: the spare list lacks %s" % (label, ", ".join(lacking)))
    absent = [name for name in members.values() if name not in layout["cells"]]
    if absent and len(absent) == len(members):
        faults.append("%s: none of its %d listed cells is in the layout" % (label, len(members)))
        return False
    if absent:
        faults.append("%s: %d listed cells are not in the layout: %s" % (label, len(absent), " ".join(absent)))
        return False
    if lacking:
        return False

    cells = {role: layout["cells"][name] for role, name in members.items()}
    expected = dict(GATES, **{role: "sg13g2_tielo" for role in TIES_LOW}, **{TIE_HIGH: "sg13g2_tiehi"})
    whole = True
    for role in ROLES:
        allowed = (SCAN_FLOP, TCK_FLOP) if role in FLOPS else (expected[role],)
        if cells[role]["master"] not in allowed:
            faults.append("%s: %s is %s, not %s" % (label, members[role], cells[role]["master"], " or ".join(allowed)))
            whole = False
        if cells[role]["box"] is None:
            faults.append("%s: %s is not placed" % (label, members[role]))
            whole = False
    if not whole:
        return False

    def tied_by(name, pin, roles):
        net = layout["pins_of"][name].get(pin)
        drivers = driver_of(layout, masters, net) if net else []
        return net is not None and len(drivers) == 1 and drivers[0][0] in [members[role] for role in roles]

    # TIE FANOUT
    for role in TIES_LOW + (TIE_HIGH,):
        name = members[role]
        pin = sorted(masters[cells[role]["master"]]["outputs"])[0]
        net = layout["pins_of"][name].get(pin)
        count = len(loads_on(layout, masters, net, name)) if net else 0
        if count > TIE_FANOUT:
            faults.append("%s: %s ties %d inputs, more than %d" % (label, name, count, TIE_FANOUT))

    # GATES
    for role in GATES:
        name = members[role]
        master = masters[cells[role]["master"]]
        output = sorted(master["outputs"])[0]
        net = layout["pins_of"][name].get(output)
        loads = loads_on(layout, masters, net, name) if net else []
        if loads:
            used.append("%s drives net %s (%d loads)" % (name, net, len(loads)))
            continue
        for pin in sorted(master["inputs"]):
            if not tied_by(name, pin, TIES_LOW):
                faults.append("%s: input %s of unused %s is not tied low by the group's own tie cells" % (label, pin, name))

    # FLOPS
    for role in FLOPS:
        name = members[role]
        if not tied_by(name, "D", TIES_LOW):
            used.append("%s has its D input on net %s" % (name, layout["pins_of"][name].get("D")))
        elif not tied_by(name, "RESET_B", (TIE_HIGH,)):
            faults.append("%s: RESET_B of unused %s is not tied high by the group's tie-high cell" % (label, name))

    rows = sorted({cell["box"][1] for cell in cells.values()})
    if len(rows) > 2:
        print("NOTE: %s stands on %d rows" % (label, len(rows)))
    return True


def check_used_group(label, members, layout, masters, faults, taken):
    """A group that an ECO used: its cells stay placed, and the cells left over stay tied."""
    absent = [name for name in members.values() if name not in layout["cells"] or layout["cells"][name]["box"] is None]
    if absent:
        faults.append("%s: %d cells are not placed after the ECO: %s" % (label, len(absent), " ".join(absent)))
    ties = [members[role] for role in TIES_LOW if role in members]
    for role, name in members.items():
        if name in taken or name in absent or role in TIES_LOW + (TIE_HIGH,):
            continue
        master = masters[layout["cells"][name]["master"]]
        for pin in sorted(master["inputs"]):
            if role in FLOPS and pin not in ("D", "RESET_B"):
                continue
            net = layout["pins_of"][name].get(pin)
            drivers = driver_of(layout, masters, net) if net else []
            wanted = [members[TIE_HIGH]] if pin == "RESET_B" else ties
            if len(drivers) != 1 or drivers[0][0] not in wanted:
                faults.append("%s: input %s of %s, left over by the ECO, is not tied by the group's own ties" % (label, pin, name))
    return False


# FLOORPLAN
def floorplan(layout, faults):
    """Store column, channels by name, and their rectangles, from the macros' places."""
    def macros(master):
        return sorted((cell["box"] for cell in layout["cells"].values() if cell["master"] == master and cell["box"]),
                      key=lambda box: box[1])

    def stack(boxes, what):
        if max(b[0] for b in boxes) - min(b[0] for b in boxes) > TOLERANCE or \
                max(b[2] for b in boxes) - min(b[2] for b in boxes) > TOLERANCE:
            faults.append("the %s macros do not stand in one column" % what)
            return None
        return [upper[1] - lower[3] for lower, upper in zip(boxes, boxes[1:])]

    channels = []
    store = macros(STORE_MACRO)
    gaps = stack(store, "store") if len(store) == 8 else None
    if len(store) != 8:
        faults.append("%d store macros (%s) placed, not 8" % (len(store), STORE_MACRO))
    elif gaps:
        planned = [CHANNEL_HEIGHT if index % 2 == 0 else BACK_TO_BACK for index in range(7)]
        if any(abs(gap - plan) > TOLERANCE for gap, plan in zip(gaps, planned)):
            faults.append("the store macros stand %s um apart from the south up, not as four pairs across %g um channels"
                          % (", ".join("%.2f" % gap for gap in gaps), CHANNEL_HEIGHT))
        else:
            for slice_index in range(4):
                lower, upper = store[2 * slice_index], store[2 * slice_index + 1]
                channels.append(("store channel %d" % slice_index, (max(lower[0], upper[0]), lower[3], min(lower[2], upper[2]), upper[1])))

    log = macros(LOG_MACRO)
    gaps = stack(log, "fail-log") if len(log) == 3 else None
    if len(log) != 3:
        faults.append("%d fail-log macros (%s) placed, not 3" % (len(log), LOG_MACRO))
    elif gaps:
        if abs(gaps[0] - CHANNEL_HEIGHT) > TOLERANCE:
            faults.append("the lowest and middle fail-log macros stand %.2f um apart, not %g" % (gaps[0], CHANNEL_HEIGHT))
        else:
            channels.append(("fail-log channel", (max(log[0][0], log[1][0]), log[0][3], min(log[0][2], log[1][2]), log[1][1])))
    column = bounds(store) if store else None
    return column, channels


def area_of(box, column, channels):
    for label, rectangle in channels:
        if inside(box, rectangle):
            return label
    x, y = centre(box)
    if column is None:
        return "unknown"
    if y < column[1]:
        return "south band"
    if x < column[0]:
        return "west strip"
    if x > column[2]:
        return "east strip"
    return "store column"


# REACH
SIGNS = ((1, 1), (1, -1), (-1, 1), (-1, -1))


def worst_reach(logic, groups):
    """Largest distance from a logic cell to its nearest whole group, with the grid of bins."""
    corners, bins = {}, defaultdict(list)
    for number, points in groups.items():
        corners[number] = [min(s * x + t * y for x, y in points) for s, t in SIGNS]
        xs, ys = [p[0] for p in points], [p[1] for p in points]
        # A cell farther than the reach from any member along one axis cannot have this group in reach.
        west, east = max(xs) - REACH, min(xs) + REACH
        south, north = max(ys) - REACH, min(ys) + REACH
        for column in range(int(west // REACH), int(east // REACH) + 1):
            for line in range(int(south // REACH), int(north // REACH) + 1):
                bins[(column, line)].append(number)

    def reach(point, number):
        return max(s * point[0] + t * point[1] - corner for (s, t), corner in zip(SIGNS, corners[number]))

    worst = (0.0, None, None)
    for name, point in logic.items():
        near = bins.get((int(point[0] // REACH), int(point[1] // REACH)), [])
        best = min(((reach(point, number), number) for number in near), default=(float("inf"), None))
        if best[0] > REACH:
            best = min(((reach(point, number), number) for number in corners), default=(float("inf"), None))
        if best[0] > worst[0]:
            worst = (best[0], name, best[1])
    return worst


# CLOCKS
def clock_source(layout, masters, net):
    """Port at the root of a clock net, the nets on the way, and why the trace stopped short."""
    nets = [net]
    while True:
        drivers = driver_of(layout, masters, net)
        if len(drivers) != 1:
            return None, nets, "net %s has %d drivers" % (net, len(drivers))
        inst, pin = drivers[0]
        if inst == "PIN":
            return pin, nets, None
        master = layout["cells"][inst]["master"]
        if master.startswith(CLOCK_GATES):
            return None, nets, "behind clock gate %s (%s), which drives %s" % (inst, master, net)
        entry = next((pin for prefix, pin in PASSING.items() if master.startswith(prefix)), None)
        if entry is None:
            return None, nets, "net %s is driven by %s (%s), not a buffer, inverter or clock gate" % (net, inst, master)
        net = layout["pins_of"][inst].get(entry)
        if net is None:
            return None, nets, "input %s of %s is open" % (entry, inst)
        if net in nets:
            return None, nets, "net %s closes a loop" % net
        nets.append(net)


def check_flop(name, layout, masters, clocks, faults):
    master = layout["cells"][name]["master"]
    leaf = layout["pins_of"][name].get("CLK")
    if leaf is None:
        faults.append("%s: CLK is open" % name)
        return None, None
    port, nets, stop = clock_source(layout, masters, leaf)
    if stop:
        faults.append("%s: clock net %s reaches no port: %s" % (name, leaf, stop))
        return leaf, None
    if port not in clocks:
        faults.append("%s: clock net %s comes from port %s, which is not a clock" % (name, leaf, port))
    elif port == TCK:
        if master != TCK_FLOP:
            faults.append("%s on %s is %s, not %s" % (name, TCK, master, TCK_FLOP))
        q_net = layout["pins_of"][name].get("Q")
        scan = [inst for inst, pin in layout["nets"].get(q_net, []) if pin == "SCD" or inst == "PIN" and pin.startswith("scan_out")]
        if name in layout["chained"] or scan:
            faults.append("%s on %s is on a scan chain" % (name, TCK))
    elif master != SCAN_FLOP:
        faults.append("%s on %s is %s, not %s" % (name, port, master, SCAN_FLOP))
    return leaf, port


# TABLE
def write_table(path, rows):
    header = ("Group", "Place (um)", "Area", "Leaf clock nets of the flops", "Clock port")
    width = [max(len(header[i]), *(len(row[i]) for row in rows)) for i in range(len(header))]
    rule = "  ".join("=" * w for w in width)
    lines = [".. Generated by checks/spare_groups.py from the routed layout.", "", rule,
             "  ".join(text.ljust(w) for text, w in zip(header, width)).rstrip(), rule]
    lines += ["  ".join(text.ljust(w) for text, w in zip(row, width)).rstrip() for row in rows]
    lines.append(rule)
    with open(path + ".part", "w") as table:
        table.write("\n".join(lines) + "\n")
    os.replace(path + ".part", path)


def main(def_path, list_path, table_path, released_path=None):
    spares = read_spare_list(list_path)
    released = read_spare_list(released_path) if released_path else None
    taken = released - spares if released is not None else set()
    if released is not None and spares - released:
        print("NOTE: %d cells joined the spare list after release, such as %s"
              % (len(spares - released), " ".join(sorted(spares - released)[:4])))
    masters = read_masters(default_lefs(def_path))
    layout = read_def(def_path, masters)
    clocks = [clock["port"] for clock in json.load(open(os.path.join(ROOT, "design.json")))["clocks"]]
    faults = []

    # GROUPS
    groups = read_groups(spares, layout, faults, released)
    used, whole, eco_groups = [], {}, {}
    for number in sorted(groups):
        group_taken = sorted(name for name in groups[number].values() if name in taken)
        if group_taken:
            eco_groups[number] = group_taken
        if check_group(number, groups[number], layout, masters, faults, used, group_taken):
            whole[number] = groups[number]
    if not groups:
        faults.append("the spare list names no spare group")

    # LIST AGAINST LAYOUT
    faults += layout["problems"]
    dangling = Counter(inst for _, inst in layout["dangling"])
    if dangling:
        faults.append("%d net connections name %d cells that are not in the layout (%s)"
                      % (sum(dangling.values()), len(dangling), " ".join(sorted(dangling)[:6])))
    others = sorted(name for name in spares if not MEMBER.fullmatch(name))
    missing = [name for name in others if name not in layout["cells"]]
    if missing:
        faults.append("%d listed spare cells are not in the layout: %s" % (len(missing), " ".join(missing[:10])))

    # REACH
    logic, unplaced = {}, 0
    for name, cell in layout["cells"].items():
        if name in spares or re.fullmatch(MACRO, cell["master"]) or masters[cell["master"]]["class"].startswith("BLOCK") \
                or exemption(cell["master"], masters):
            continue
        if cell["box"] is None:
            unplaced += 1
        else:
            logic[name] = centre(cell["box"])
    if unplaced:
        faults.append("%d logic cells are not placed" % unplaced)
    if not logic:
        faults.append("the layout has no placed logic cells")
    points = {number: [centre(layout["cells"][name]["box"]) for name in members.values()] for number, members in whole.items()}
    reach, far_cell, far_group = worst_reach(logic, points)
    if far_cell is None and logic:
        reach = float("inf")
    if reach > REACH and released is None:
        where = "%s at (%.2f, %.2f)" % (far_cell, *logic[far_cell]) if far_cell else "every logic cell"
        faults.append("worst reach %.1f um, more than %g: %s, nearest whole group %s"
                      % (reach, REACH, where, "g" + far_group if far_group else "none"))

    # CHANNELS
    column, channels = floorplan(layout, faults)
    boxes = {number: bounds([layout["cells"][name]["box"] for name in members.values()]) for number, members in whole.items()}
    in_channel = Counter()
    for label, rectangle in channels:
        in_channel[label] = sum(1 for box in boxes.values() if inside(box, rectangle))
        if in_channel[label] < CHANNEL_GROUPS:
            faults.append("%s holds %d whole groups, fewer than %d" % (label, in_channel[label], CHANNEL_GROUPS))

    # CLOCKS
    by_port, table = Counter(), []
    for number in sorted(groups):
        members = groups[number]
        leaves, ports = [], []
        for role in FLOPS:
            name = members.get(role)
            if name is None or name not in layout["cells"]:
                continue
            leaf, port = check_flop(name, layout, masters, clocks, faults)
            by_port[port or "no port"] += 1
            leaves.append("``%s``" % leaf if leaf else "open")
            ports.append(port or "none")
        placed = [layout["cells"][name]["box"] for name in members.values() if name in layout["cells"] and layout["cells"][name]["box"]]
        if placed:
            box = bounds(placed)
            table.append(("g" + number, "%.2f, %.2f" % box[:2], area_of(box, column, channels),
                          ", ".join(sorted(set(leaves), key=leaves.index)) or "none", ", ".join(sorted(set(ports), key=ports.index)) or "none"))

    # SUMMARY
    for text in used:
        print("USED: " + text)
    for number, names in sorted(eco_groups.items()):
        print("USED BY THE ECO: group g%s, %d cells: %s" % (number, len(names), " ".join(names)))
    if released is not None:
        print("groups used by the ECO: %d (%s)" % (len(eco_groups), " ".join("g" + n for n in sorted(eco_groups)) or "none"))
    placed_spares = sum(1 for name in spares if name in layout["cells"])
    print("spare groups: %d whole of %d listed" % (len(whole), len(groups)))
    print("spare cells: %s placed (%s in groups, %d others), %.2f%% of %s logic cells"
          % (format(placed_spares, ","), format(sum(1 for name in spares if MEMBER.fullmatch(name) and name in layout["cells"]), ","),
             len(others) - len(missing), 100.0 * placed_spares / max(len(logic), 1), format(len(logic), ",")))
    if far_group:
        print("worst reach: %.1f um, from %s at (%.2f, %.2f) to group g%s (%s)"
              % (reach, far_cell, *logic[far_cell], far_group,
                 "limit %g um" % REACH if released is None else "to a whole group after the ECO, recorded, not held to %g um" % REACH))
    else:
        print("worst reach: no whole group to reach")
    print("spare flops by clock port: %s" % (", ".join("%s %d" % (port, by_port[port])
                                                       for port in clocks + ["no port"] if by_port[port]) or "none"))
    print("whole groups in channels: %s" % ", ".join("%s %d" % (label, in_channel[label]) for label, _ in channels))
    if table_path:
        write_table(table_path, table)
        print("table of %d groups written to %s" % (len(table), table_path))

    for text in faults:
        print("FAULT: " + text)
    if faults:
        print("SPARE GROUP CHECK FAILED: %d fault(s)" % len(faults))
        return 1
    print("spare group check passed")
    return 0


if __name__ == "__main__":
    parser = argparse.ArgumentParser(usage="spare_groups.py ROUTED.def SPARE_LIST [--table FILE.rst] [--released LIST]")
    parser.add_argument("layout")
    parser.add_argument("spare_list")
    parser.add_argument("--table")
    parser.add_argument("--released", help="spare list of the released layout that a metal-only ECO started from")
    arguments = parser.parse_args()
    try:
        sys.exit(main(arguments.layout, arguments.spare_list, arguments.table, arguments.released))
    except (OSError, Unreadable, AttributeError, IndexError, ValueError, KeyError) as error:
        print("SPARE GROUP CHECK FAILED: cannot read the inputs: %s" % error)
        sys.exit(2)
