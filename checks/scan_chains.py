#!/usr/bin/env python3
import os
import re
import sys
from collections import defaultdict

CELL_LEF = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef")
CHAINS = 16
LONGEST = 450
SCAN_MASTERS = ("sg13g2_sdfrbpq_", "sg13g2_sdfrbp_", "sg13g2_sdfbbp_")
PASS_PINS = {"sg13g2_buf_": ("A", "X"), "sg13g2_dlygate": ("A", "X"), "sg13g2_inv_": ("A", "Y")}


def outputs_of_cells(path):
    outputs = defaultdict(set)
    cell = pin = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            cell = words[1]
        elif len(words) >= 2 and words[0] == "PIN":
            pin = words[1]
        elif words[:2] == ["DIRECTION", "OUTPUT"] and cell:
            outputs[cell].add(pin)
    if not outputs:
        raise SystemExit("no cell pins read from %s" % path)
    return outputs


def read_scanchains(def_path):
    text = open(def_path).read()
    if not text.rstrip().endswith("END DESIGN"):
        raise SystemExit("%s is cut short" % def_path)
    section = re.search(r"^SCANCHAINS \d+ ;(.*?)^END SCANCHAINS", text, re.S | re.M)
    if not section:
        return None
    lengths = {}
    for chain in section.group(1).split(";"):
        name = re.search(r"-\s+(\S+)", chain)
        if not name:
            continue
        members = re.findall(r"\(\s*(\S+)\s+\S+\s+\S+\s*\)", chain.split("+ ORDERED")[-1].split("+ FLOATING")[-1])
        lengths[name.group(1)] = len(members)
    return lengths


def name_of(token):
    token = token.strip()
    return token[1:] if token.startswith("\\") else token


def read_netlist(path):
    text = open(path).read()
    if "endmodule" not in text:
        raise SystemExit("%s is cut short" % path)
    alias = {}
    for left, right in re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", text, re.M):
        alias[name_of(left)] = name_of(right)
    instances = {}
    for master, inst, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = dict((pin, name_of(net)) for pin, net in re.findall(r"\.(\w+)\(\s*(.*?)\s*\)\s*(?:,|$)", body, re.S))
        instances[name_of(inst)] = (master, pins)
    if not instances:
        raise SystemExit("no instances read from %s" % path)
    return instances, alias


def trace(instances, alias, outputs):
    def root(net):
        seen = set()
        while net in alias and net not in seen:
            seen.add(net)
            net = alias[net]
        return net

    loads = defaultdict(list)
    for inst, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin not in outputs.get(master, ()):
                loads[root(net)].append((inst, pin))
    ends = defaultdict(list)
    for chain in range(CHAINS):
        ends[root("scan_out[%d]" % chain)].append("scan_out[%d]" % chain)

    def passing(master):
        for prefix, pins in PASS_PINS.items():
            if master.startswith(prefix):
                return pins
        return None

    def reached(net, inverted):
        """Scan inputs and ports behind a net, through buffers and inverters."""
        found = [(("PORT", port), inverted) for port in ends.get(net, [])]
        for inst, pin in loads.get(net, []):
            master, pins = instances[inst]
            through = passing(master)
            if through and pin == through[0]:
                found += reached(root(pins[through[1]]), inverted ^ master.startswith("sg13g2_inv_"))
            elif pin == "SCD" and master.startswith(SCAN_MASTERS):
                found.append(((inst, "SCD"), inverted))
        return found

    chains, stitched = [], set()
    for chain in range(CHAINS):
        net, inverted, members = root("scan_in[%d]" % chain), False, []
        while True:
            following = reached(net, inverted)
            ending = [flag for place, flag in following if place == ("PORT", "scan_out[%d]" % chain)]
            if ending:
                inverted = ending[0]
                break
            flops = [(place[0], flag) for place, flag in following if place[0] != "PORT"]
            if len(flops) != 1 or flops[0][0] in members:
                raise SystemExit("chain %d breaks after %d flops (%d scan inputs follow)" % (chain, len(members), len(flops)))
            inst, inverted = flops[0]
            members.append(inst)
            net = root(instances[inst][1].get("Q", ""))
        chains.append((len(members), inverted))
        stitched.update(members)
    scan_flops = sum(1 for master, _ in instances.values() if master.startswith(SCAN_MASTERS))
    return chains, len(stitched), scan_flops


def main(def_path, netlist_path, header_path):
    outputs = outputs_of_cells(CELL_LEF)
    instances, alias = read_netlist(netlist_path)
    traced, stitched, scan_flops = trace(instances, alias, outputs)
    declared = read_scanchains(def_path)
    if declared is None:
        print("%s has no SCANCHAINS section, so chains are traced in the netlist" % def_path)
    elif sorted(declared.values()) != sorted(length for length, _ in traced):
        raise SystemExit("SCANCHAINS lengths %s differ from the traced ones %s" % (sorted(declared.values()), [c[0] for c in traced]))
    for chain, (length, inverted) in enumerate(traced):
        print("chain %2d: %4d flops%s" % (chain, length, ", inverted" if inverted else ""))
    print("%d of the netlist's %d scan flops are on the chains" % (stitched, scan_flops))
    if stitched != scan_flops or max(length for length, _ in traced) > LONGEST:
        raise SystemExit("every scan flop must be on a chain of at most %d flops" % LONGEST)
    with open(header_path, "w") as header:
        header.write("localparam int CHAINS = %d;\n" % CHAINS)
        header.write("localparam int CHAIN_LENGTH [CHAINS] = '{%s};\n" % ", ".join(str(length) for length, _ in traced))
        header.write("localparam bit CHAIN_INVERTED [CHAINS] = '{%s};\n" % ", ".join(str(int(flag)) for _, flag in traced))
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: scan_chains.py LAYOUT.def NETLIST.v CHAINS.svh")
    sys.exit(main(*sys.argv[1:]))
