#!/usr/bin/env python3
import os
import re
import sys
from collections import defaultdict

KIT_LEF = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/lef")
SRAM_LEF = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/lef")
STORE = "RM_IHPSG13_2P_256x32_c2_bm_bist"
LOG = "RM_IHPSG13_1P_256x64_c2_bm_bist"

UTILIZATION = 0.53
UTILIZATION_TOLERANCE = 0.03
# The target holds for the placed design, cells and macros over the core. A global
# placement still lacks design and timing repair, the clock trees, hold buffers and
# antenna diodes, which added 16 to 20% to its cell area up to routing (run 011), so
# its cells are judged at the area they will grow to.
CELL_GROWTH = {"global": 1.2, "placed": 1.0}
CHANNEL = 80.0
GAP = 15.0
CHAIN_CLOCKS = ["core_clk"] * 11 + ["cap_clk"] * 5
CHAINS = len(CHAIN_CLOCKS)
CHAIN_LENGTH = 450
SCAN_MASTERS = ("sg13g2_sdfrbpq_", "sg13g2_sdfrbp_", "sg13g2_sdfbbp_")
NOT_CELLS = ("sg13g2_fill_", "sg13g2_decap_")
REPEATERS = ("sg13g2_buf_", "sg13g2_dlygate", "sg13g2_inv_")
PASS_PINS = {"sg13g2_buf_": ("A", "X"), "sg13g2_inv_": ("A", "Y"),
             "sg13g2_slgcp_": ("CLK", "GCLK"), "sg13g2_lgcp_": ("CLK", "GCLK")}
SIGNAL_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
EPSILON = 0.011

faults = []


def fault(text):
    faults.append(text)


def read_lef(path, masters):
    name = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            name = words[1]
            masters[name] = {"size": (0.0, 0.0), "pins": {}}
        elif name and words[0] == "SIZE":
            masters[name]["size"] = (float(words[1]), float(words[3]))
        elif name and words[0] == "PIN":
            pin = words[1]
        elif name and words[0] == "DIRECTION":
            masters[name]["pins"][pin] = words[1]
        elif name and words[0] == "END" and words[1:] == [name]:
            name = None


def statements(text, section):
    body = re.search(r"^%s \d+ ;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not body:
        return []
    return [" ".join(item.split()) for item in body.group(1).split(";") if item.strip().startswith("-")]


def read_def(path):
    text = open(path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / scale for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    layout = {"die": die, "components": {}, "pins": defaultdict(list), "inputs": set(), "nets": {}, "blockages": [],
              "special_layers": set(), "wire_layers": set()}
    for item in statements(text, "COMPONENTS"):
        words = item.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", item)
        location = (float(place.group(2)) / scale, float(place.group(3)) / scale, place.group(4)) if place else None
        layout["components"][words[1]] = (words[2], location)
    for item in statements(text, "PINS"):
        name = item.split()[1]
        if "+ DIRECTION INPUT" in item:
            layout["inputs"].add(name)
        for port in re.finditer(r"\+ LAYER (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \).*?\+ (?:PLACED|FIXED|FIRM) \( (\S+) (\S+) \)", item):
            x, y = float(port.group(6)) / scale, float(port.group(7)) / scale
            box = [float(port.group(n)) / scale for n in (2, 3, 4, 5)]
            layout["pins"][name].append((port.group(1), x, y, (x + box[0], y + box[1], x + box[2], y + box[3])))
    for item in statements(text, "NETS"):
        name = item.split()[1]
        connections = item.split("+")[0]
        layout["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", connections)
        layout["wire_layers"].update(re.findall(r"(?:ROUTED|NEW) (\S+)", item))
    for item in statements(text, "SPECIALNETS"):
        layout["special_layers"].update(re.findall(r"(?:ROUTED|NEW) (\S+)", item))
    for item in statements(text, "BLOCKAGES"):
        if item.startswith("- PLACEMENT") and "SOFT" not in item:
            for box in re.findall(r"RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", item):
                layout["blockages"].append([float(v) / scale for v in box])
    return layout


def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"export (\w+)\s*:?=\s*(.*)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def near(a, b):
    return abs(a - b) < EPSILON


def main(def_path, config_path, stage):
    masters = {}
    for path in (os.path.join(KIT_LEF, "sg13g2_stdcell.lef"), os.path.join(SRAM_LEF, STORE + ".lef"),
                 os.path.join(SRAM_LEF, LOG + ".lef")):
        read_lef(path, masters)
    layout = read_def(def_path)
    settings = read_config(config_path)
    components = layout["components"]
    core = [float(v) for v in settings["CORE_AREA"].split()]
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # UTILIZATION
    def area(names):
        return sum(masters[master]["size"][0] * masters[master]["size"][1]
                   for master, _ in components.values() if master in names)

    macro_area = area((STORE, LOG))
    cell_area = area({master for master, _ in components.values()
                      if master not in (STORE, LOG) and not master.startswith(NOT_CELLS)})
    utilization = (macro_area + cell_area) / core_area
    expected = (macro_area + CELL_GROWTH[stage] * cell_area) / core_area
    if abs(expected - UTILIZATION) > UTILIZATION_TOLERANCE:
        fault("utilization %.1f%% as placed (%.1f%% at this stage), planned %.0f%% +- %.0f"
              % (100 * expected, 100 * utilization, 100 * UTILIZATION, 100 * UTILIZATION_TOLERANCE))

    # MACROS
    macros = {}
    for name, (master, location) in components.items():
        if master in (STORE, LOG):
            width, height = masters[master]["size"]
            x, y, orientation = location
            macros[name] = (x, y, x + width, y + height, orientation)
    if len(macros) != 11:
        fault("%d macros, planned 11" % len(macros))

    def macro(name):
        if name not in macros:
            fault("macro %s is missing" % name)
            return (0.0, 0.0, 0.0, 0.0, "N")
        return macros[name]

    exp = [macro("u_store.u_exp%d.u_macro" % k) for k in range(4)]
    msk = [macro("u_store.u_msk%d.u_macro" % k) for k in range(4)]
    word = [macro("u_log.u_word%d.u_macro" % k) for k in range(3)]
    channels = []
    for k in range(4):
        if exp[k][4] != "N" or msk[k][4] != "FS":
            fault("slice %d: expected-data macro %s and mask macro %s, planned R0 (N) and MX (FS)" % (k, exp[k][4], msk[k][4]))
        if not near(exp[k][1] - msk[k][3], CHANNEL):
            fault("slice %d channel %.2f um, planned %.0f" % (k, exp[k][1] - msk[k][3], CHANNEL))
        if k < 3 and not near(msk[k + 1][1] - exp[k][3], GAP):
            fault("gap above slice %d %.2f um, planned %.0f" % (k, msk[k + 1][1] - exp[k][3], GAP))
        if not near(exp[k][0], exp[0][0]) or not near(msk[k][0], exp[0][0]):
            fault("slice %d is out of the column" % k)
        channels.append((msk[k][3], exp[k][1]))
    if not near(exp[3][3], core[3]):
        fault("the store column does not reach the north edge of the core")
    if abs((exp[0][0] + exp[0][2]) / 2 - (core[0] + core[2]) / 2) > 0.5:
        fault("the store column is not centred in the core")
    if [w[4] for w in word] != ["FS", "N", "FS"]:
        fault("fail-log orientations %s, planned MX, R0, MX (FS, N, FS)" % [w[4] for w in word])
    if not (near(word[0][0], core[0]) and near(word[0][1], core[1])):
        fault("the fail-log stack is not in the south-west corner of the core")
    if not near(word[1][1] - word[0][3], CHANNEL) or not near(word[2][1] - word[1][3], GAP):
        fault("fail-log channel %.2f and gap %.2f um, planned %.0f and %.0f"
              % (word[1][1] - word[0][3], word[2][1] - word[1][3], CHANNEL, GAP))

    # KEEP-OUTS
    gaps = [(exp[k][0], exp[k][3], exp[k][2], msk[k + 1][1]) for k in range(3)]
    gaps.append((word[1][0], word[1][3], word[1][2], word[2][1]))
    for gap in gaps:
        if not any(b[0] <= gap[0] + EPSILON and b[1] <= gap[1] + EPSILON and b[2] >= gap[2] - EPSILON
                   and b[3] >= gap[3] - EPSILON for b in layout["blockages"]):
            fault("no hard placement blockage over the gap at y %.2f" % gap[1])
    # Global placement lets cells overlap macros until legalization, so cells are held
    # out of the macros and gaps only once every one stands on a site.
    cells = [(name, masters[master]["size"], location) for name, (master, location) in components.items()
             if master not in (STORE, LOG) and location]
    legal = all(near((x - core[0]) / 0.48, round((x - core[0]) / 0.48)) and near((y - core[1]) / 3.78, round((y - core[1]) / 3.78))
                for name, size, (x, y, orientation) in cells)
    for name, (width, height), (x, y, orientation) in cells if legal else []:
        for box in list(macros.values()) + gaps:
            if box[0] < x + width / 2 < box[2] and box[1] < y + height / 2 < box[3]:
                fault("%s lies in a macro or a gap at (%.1f, %.1f)" % (name, x, y))
                break

    # PINS
    die = layout["die"]
    log_east = max(w[2] for w in word)

    def edge(name):
        shapes = layout["pins"].get(name)
        if not shapes:
            fault("pin %s is not placed" % name)
            return None, 0.0, 0.0
        layer, x, y, box = shapes[0]
        side = {near(box[0], die[0]): "west", near(box[2], die[2]): "east",
                near(box[1], die[1]): "south", near(box[3], die[3]): "north"}
        return side.get(True, "inside"), x, y

    for name in layout["pins"]:
        if name in ("VDD", "VSS"):
            continue
        side, x, y = edge(name)
        bus = re.match(r"(\w+)\[(\d+)\]$", name)
        base, bit = (bus.group(1), int(bus.group(2))) if bus else (name, None)
        if base in ("seq_data", "seq_mask") or base == "lane_data":
            wanted = "east" if base == "lane_data" else "west"
            low, high = channels[bit // 32]
            if side != wanted or not low <= y <= high:
                fault("%s on the %s edge at y %.1f, planned %s opposite channel %d (%.1f to %.1f)"
                      % (name, side, y, wanted, bit // 32, low, high))
        elif base.startswith("seq_"):
            if side != "west":
                fault("%s on the %s edge, planned west" % (name, side))
        elif base in ("cap_clk", "cap_rst_n"):
            if side != "east":
                fault("%s on the %s edge, planned east" % (name, side))
        elif side != "south" or x <= log_east:
            fault("%s on the %s edge at x %.1f, planned south, east of the fail-log stack (%.1f)" % (name, side, x, log_east))
        if layout["pins"][name][0][0] not in SIGNAL_LAYERS:
            fault("%s is on %s" % (name, layout["pins"][name][0][0]))
    middle = (core[0] + core[2]) / 2
    for rail in ("VDD", "VSS"):
        taps = layout["pins"].get(rail, [])
        if len(taps) != 5 or any(layer != "TopMetal1" or abs(x - middle) > 20.0 for layer, x, y, box in taps):
            fault("%s has %d taps; planned five on TopMetal1 within 20 um of the centre line" % (rail, len(taps)))
        rows = sorted(int((y - core[1]) / ((core[3] - core[1]) / 5)) for layer, x, y, box in taps)
        if rows != [0, 1, 2, 3, 4]:
            fault("%s taps are not spread evenly along the centre line" % rail)

    # ROUTING LAYERS
    if settings.get("MAX_ROUTING_LAYER") != "Metal5" or settings.get("MIN_ROUTING_LAYER") not in ("Metal1", "Metal2"):
        fault("signal routing %s to %s, planned within Metal1 to Metal5"
              % (settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")))
    if layout["wire_layers"] - set(SIGNAL_LAYERS):
        fault("signal wires on %s" % sorted(layout["wire_layers"] - set(SIGNAL_LAYERS)))
    if "TopMetal2" in layout["special_layers"] or "TopMetal1" not in layout["special_layers"]:
        fault("supply layers %s, planned up to TopMetal1 and nothing on TopMetal2" % sorted(layout["special_layers"]))

    # SCAN CHAINS
    net_of = {}
    loads = defaultdict(list)
    for net, members in layout["nets"].items():
        for inst, pin in members:
            net_of[(inst, pin)] = net
            loads[net].append((inst, pin))

    def master_of(inst):
        return components[inst][0] if inst in components else None

    def driver(net):
        for inst, pin in loads.get(net, []):
            if inst == "PIN":
                if pin in layout["inputs"]:
                    return inst, pin
            elif masters.get(master_of(inst), {}).get("pins", {}).get(pin) == "OUTPUT":
                return inst, pin
        return None, None

    def passing(inst):
        master = master_of(inst) or ""
        for prefix, pins in PASS_PINS.items():
            if master.startswith(prefix):
                return pins
        return None

    def clock(inst):
        net, inverted = net_of.get((inst, "CLK")), False
        while net:
            source, pin = driver(net)
            if source is None:
                return None
            if source == "PIN":
                return pin + ("~" if inverted else "")
            pins = passing(source)
            if not pins:
                return None
            inverted ^= master_of(source).startswith("sg13g2_inv_")
            net = net_of.get((source, pins[0]))
        return None

    def first_stage(inst):
        net = net_of.get((inst, "D"))
        while net:
            source, pin = driver(net)
            if source is None:
                return False
            if source == "PIN" or master_of(source).startswith("sg13g2_tie"):
                return True
            if "CLK" in masters[master_of(source)]["pins"] and "RESET_B" in masters[master_of(source)]["pins"]:
                return clock(source) != clock(inst)
            if not master_of(source).startswith("sg13g2_buf_"):
                return False
            net = net_of.get((source, "A"))
        return False

    # Loads of a net through buffers, delay cells and the inverter pairs of timing repair.
    def reached(net, seen):
        found = []
        for inst, pin in loads.get(net, []):
            if inst == "PIN" or (inst, pin) == driver(net):
                found.append((inst, pin))
            elif master_of(inst).startswith(REPEATERS) and pin == "A" and inst not in seen:
                seen.add(inst)
                output = "Y" if master_of(inst).startswith("sg13g2_inv_") else "X"
                found += reached(net_of.get((inst, output)), seen)
            else:
                found.append((inst, pin))
        return found

    scan_flops = {name for name, (master, _) in components.items() if master.startswith(SCAN_MASTERS)}
    stitched = set()
    for chain in range(CHAINS):
        start = "scan_in[%d]" % chain
        end = "scan_out[%d]" % chain
        net = net_of.get(("PIN", start))
        members = []
        while net:
            following = [inst for inst, pin in reached(net, set()) if pin == "SCD"]
            finished = ("PIN", end) in reached(net, set())
            if finished or len(following) != 1 or following[0] in members:
                break
            members.append(following[0])
            net = net_of.get((following[0], "Q"))
        if not members or not finished:
            fault("chain %d does not run from %s to %s" % (chain, start, end))
            continue
        clocks = {clock(inst) for inst in members}
        if len(members) > CHAIN_LENGTH or clocks != {CHAIN_CLOCKS[chain]}:
            fault("chain %d: %d flops on clocks %s; planned at most %d on %s"
                  % (chain, len(members), sorted(map(str, clocks)), CHAIN_LENGTH, CHAIN_CLOCKS[chain]))
        if first_stage(members[-1]):
            fault("chain %d ends on a synchronizer's first stage, %s" % (chain, members[-1]))
        stitched.update(members)
    for inst in sorted(scan_flops - stitched):
        if clock(inst) not in ("jtag_tck", "jtag_tck~"):
            fault("scan flop %s is on no chain" % inst)
    for inst in sorted(stitched):
        if clock(inst) in ("jtag_tck", "jtag_tck~"):
            fault("TAP flop %s is on a chain" % inst)
    enabled = {inst for inst, pin in reached(net_of.get(("PIN", "scan_en")), set()) if pin == "SCE"}
    if scan_flops - enabled:
        fault("%d scan flops take SCE from elsewhere than scan_en" % len(scan_flops - enabled))

    print("%s: utilization %.1f%% (%.1f%% as placed), %d macros, %d pins, %d flops on %d chains, cells %s"
          % (def_path, 100 * utilization, 100 * expected, len(macros), len(layout["pins"]), len(stitched), CHAINS,
             "legalized" if legal else "not legalized, so only blockages hold the gaps"))
    for text in faults[:40]:
        print("FAULT: " + text)
    if faults:
        print("FLOORPLAN CHECK FAILED: %d fault(s)" % len(faults))
        return 1
    print("floorplan check passed")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 4 or sys.argv[3] not in CELL_GROWTH:
        sys.exit("usage: floorplan_check.py LAYOUT.def flow/config.mk %s" % "|".join(CELL_GROWTH))
    sys.exit(main(*sys.argv[1:]))
