#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict

# CLASSES
# Instances that the layout added, by name, in order; the first match decides. A tie
# cell, an antenna diode, a fill or a decap is known by its master.
ADDED = [
    ("clock tree buffers", r"clkbuf_.*|clkload\d+|macro_clock_buf_\d+|macro_branch_buf_\d+|clock_side_buf_\d+|clock_root_\w+"),
    ("reset tree buffers", r"(core|cap)_reset_(buffer_(\d+_\d+|top)|side_buf_\d+)|u_(core|cap)_reset_reset_delay_\d+"),
    ("setup repair", r"(rebuffer|split|remap)\d+"),
    ("slew, capacitance and fanout repair", r"(load_slew|fanout|max_cap|max_length|wire)\d+"),
    ("hold delay", r"hold\d+"),
    ("port buffers", r"(input|output)\d+|scan_(in|out)_\d+_buffer|port_buf_\d+"),
    ("keep-first ECO patch", r"eco_(cell|tie)_\d+|u_config\.keep_first\$\w+"),
]
BY_MASTER = [
    ("antenna diodes", r"sg13g2_antennan?p"),
    ("fill", r"sg13g2_fill_\d+"),
    ("decap", r"sg13g2_decap_\d+"),
]
NOT_PLACED = ("fill", "decap")
MACRO = r"RM_IHPSG13_\w+"
SCAN_TWINS = {"sg13g2_dfrbpq": "sg13g2_sdfrbpq", "sg13g2_dfrbp": "sg13g2_sdfrbp"}
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}


def drive_free(master):
    return re.sub(r"_\d+$", "", master)


def read_netlist(path):
    cells = {}
    for line in open(path):
        match = re.match(r"\s+([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", line)
        if match and match.group(1) not in KEYWORDS:
            cells[match.group(2).lstrip("\\")] = match.group(1)
    if not cells:
        raise ValueError("no cell instances in %s" % path)
    return cells


def read_def(path):
    text = open(path).read()
    if not text.rstrip().endswith("END DESIGN"):
        raise ValueError("%s is cut short" % path)
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise ValueError("%s has no COMPONENTS section" % path)
    cells = {}
    for item in section.group(2).split(";"):
        words = item.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise ValueError("unread component: %s" % " ".join(words)[:80])
        cells[re.sub(r"\\(.)", r"\1", words[1])] = words[2]
    if len(cells) != int(section.group(1)):
        raise ValueError("%s declares %s components, %d read" % (path, section.group(1), len(cells)))
    return cells


def class_of_added(name, master, synthesized):
    # Ties are shared by place, except that design repair gives each SRAM input its own,
    # named after the macro.
    if re.fullmatch(r"sg13g2_tie(hi|lo)", master):
        if re.fullmatch(r"tie_sg13g2_tie(hi|lo)_\d+", name):
            return "tie cells, shared"
        owner = re.fullmatch(r"(.+)_\d+", name)
        if owner and re.fullmatch(MACRO, synthesized.get(owner.group(1), "")):
            return "tie cells, one per SRAM input"
        return None
    for label, pattern in BY_MASTER:
        if re.fullmatch(pattern, master):
            return label
    for label, pattern in ADDED:
        if re.fullmatch(pattern, name):
            return label
    # The resizer names a cloned gate after the synthesis cell it copies.
    clone = re.fullmatch(r"(.+)_\d+", name)
    if clone and clone.group(1) in synthesized:
        return "setup repair"
    return None


def read_spares(path):
    names = [line.strip() for line in open(path) if line.strip() and not line.lstrip().startswith("#")]
    if any(len(name.split()) != 1 for name in names):
        raise ValueError("%s holds a line with more than one name" % path)
    return {re.sub(r"\\(.)", r"\1", name) for name in names}


def main(def_path, netlist_path, spares_path=None, released_path=None):
    synthesized = read_netlist(netlist_path)
    placed = read_def(def_path)
    spares = read_spares(spares_path) if spares_path else set()
    # Spare cells that a metal-only ECO took into the logic
    taken = read_spares(released_path) - spares if released_path else set()
    stale = sorted(spares - set(placed))
    if stale:
        raise ValueError("%d listed spare cells are not in the layout, such as %s" % (len(stale), stale[0]))

    # SYNTHESIS CELLS IN THE LAYOUT
    kept = Counter()
    removed = Counter()
    unknown = []
    spare = Counter()
    spare_masters = Counter()
    for name, master in synthesized.items():
        if re.fullmatch(MACRO, master):
            continue
        if name in spares:
            spare["abandoned"] += 1
            spare_masters[placed[name]] += 1
            continue
        if name not in placed:
            group = "tie cells" if "tie" in master else "buffers and inverters" \
                if re.match(r"sg13g2_(buf|inv)_", master) else "logic"
            removed[group] += 1
            continue
        layout_master = placed[name]
        if layout_master == master:
            kept["unchanged"] += 1
        elif SCAN_TWINS.get(drive_free(master)) == drive_free(layout_master):
            kept["swapped to scan flops"] += 1
        elif drive_free(layout_master) == drive_free(master):
            kept["resized"] += 1
        else:
            unknown.append("%s (%s, was %s)" % (name, layout_master, master))

    # CELLS THAT THE LAYOUT ADDED
    added = Counter()
    masters = defaultdict(Counter)
    macros = 0
    for name, master in placed.items():
        if re.fullmatch(MACRO, master):
            macros += 1
            continue
        if name in synthesized:
            continue
        if name in spares:
            spare["added"] += 1
            spare_masters[master] += 1
            continue
        if name in taken:
            added["spare cells used by the ECO"] += 1
            masters["spare cells used by the ECO"][master] += 1
            continue
        label = class_of_added(name, master, synthesized)
        if label is None:
            unknown.append("%s (%s)" % (name, master))
            continue
        added[label] += 1
        masters[label][master] += 1

    if unknown:
        print("cannot classify %d instances:" % len(unknown))
        for item in unknown[:20]:
            print("  " + item)
        return 1

    # TABLE
    logic_cells = sum(1 for master in synthesized.values() if not re.fullmatch(MACRO, master))
    placed_cells = sum(1 for master in placed.values() if not re.fullmatch(MACRO, master)) \
        - sum(added[label] for label in NOT_PLACED)
    rows = [("synthesis netlist", logic_cells, "")]
    for group in ("tie cells", "buffers and inverters", "logic"):
        if removed[group]:
            rows.append(("removed: " + group, -removed[group], ""))
    ties = ["tie cells, shared", "tie cells, one per SRAM input"]
    for label in [label for label, _ in ADDED] + ties + [label for label, _ in BY_MASTER] + ["spare cells used by the ECO"]:
        if added[label] and label not in NOT_PLACED:
            top = ", ".join("%s %d" % (master[len("sg13g2_"):], count)
                            for master, count in masters[label].most_common(3))
            rows.append(("added: " + label, added[label], top))
    if spares_path:
        if spare["abandoned"]:
            rows.append(("abandoned to the spare list", -spare["abandoned"], ""))
        top = ", ".join("%s %d" % (master[len("sg13g2_"):], count) for master, count in spare_masters.most_common(3))
        rows.append(("spare cells", sum(spare.values()), top))
    rows.append(("as placed", placed_cells, "fill, decap and macros left out"))

    width = max(len(row[0]) for row in rows)
    print("%-*s %8s  %s" % (width, "class", "cells", "largest masters"))
    for label, count, note in rows:
        print("%-*s %8s  %s" % (width, label, format(count, ","), note))
    print()
    for label in ("unchanged", "resized", "swapped to scan flops"):
        print("synthesis cells %s: %s" % (label, format(kept[label], ",")))
    for label in NOT_PLACED:
        print("%s cells: %s" % (label, format(added[label], ",")))
    print("macros: %d" % macros)
    if spares_path:
        print("spare cells: %s" % format(sum(spare.values()), ","))
        print("placed cells without spares: %s" % format(placed_cells - sum(spare.values()), ","))

    balance = logic_cells - sum(removed.values()) + sum(added[label] for label in added if label not in NOT_PLACED) \
        + spare["added"]
    if balance != placed_cells:
        print("classes add to %d, not the %d placed cells" % (balance, placed_cells))
        return 1
    return 0


if __name__ == "__main__":
    parser = argparse.ArgumentParser(usage="cell_classes.py FINAL_DEF SYNTHESIS_NETLIST [--spares LIST [--released LIST]]")
    parser.add_argument("layout")
    parser.add_argument("netlist")
    parser.add_argument("--spares")
    parser.add_argument("--released", help="spare list of the released layout that a metal-only ECO started from")
    arguments = parser.parse_args()
    try:
        sys.exit(main(arguments.layout, arguments.netlist, arguments.spares, arguments.released))
    except (OSError, ValueError) as error:
        sys.exit("cell_classes.py: %s" % error)
