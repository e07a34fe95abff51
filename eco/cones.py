#!/usr/bin/env python3
"""Netlist patch of a functional ECO: compare points, changed cones and the cells to copy.

Both netlists come as Yosys JSON. Every compare point (register data and reset pins,
clock-gate enables, macro inputs and outputs of the top) is simulated from the same
random values on the cut points (register and macro outputs, inputs of the top), and a
point whose values differ has changed. The changed points of the new netlist are then
built in the released one from the bottom up: a net whose values match a released net
is taken from there, and any other net is made by a copy of its driving cell.
"""
import argparse
import json
import random
import re
import sys

WIDTH = 16384
MASK = (1 << WIDTH) - 1
MATCH_MINIMUM = 64          # a net must toggle this often in the run to be matched by value
HELD = {"scan_en": 0, "test_mode": 0}
INSERTED_OUTPUTS = ("scan_out",)      # the scan chains' ends, added in the layout


# LIBERTY
def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth:
                brace = re.compile(r"[{}]").search(text, position)
                depth += 1 if brace.group() == "{" else -1
                position = brace.end()
            body = text[start:position]
            cell = {"outputs": {}, "inputs": [], "sequential": None, "gate": False}
            if "clock_gating_integrated_cell" in body:
                cell["gate"] = True
            ff = re.search(r"\bff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{([^}]*)\}", body)
            latch = re.search(r"\blatch\s*\(", body)
            if ff:
                fields = dict(re.findall(r'(\w+)\s*:\s*"([^"]*)"', ff.group(3)))
                cell["sequential"] = {"state": (ff.group(1), ff.group(2)), "next": fields.get("next_state"),
                                      "clear": fields.get("clear"), "preset": fields.get("preset")}
            elif latch or "statetable" in body:
                cell["sequential"] = {"state": None}
            for pin in re.finditer(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                depth = 1
                position = pin.end()
                while depth:
                    brace = re.compile(r"[{}]").search(body, position)
                    depth += 1 if brace.group() == "{" else -1
                    position = brace.end()
                pin_body = body[pin.end():position]
                pin_body = re.sub(r"\{[^{}]*\}", "", pin_body)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r'function\s*:\s*"([^"]*)"', pin_body)
                if direction and direction.group(1) == "output":
                    cell["outputs"][pin.group(1)] = function.group(1) if function else None
                elif direction and direction.group(1) == "input":
                    cell["inputs"].append(pin.group(1))
            cells[name] = cell
    return cells


def expression(function):
    """Liberty function to a Python expression on W-bit integers."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'&*|+^()]", function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(~{primary()} & M)"
        if token == "(":
            inner = disjunction()
            take()
            result = f"({inner})"
        elif token == "1":
            result = "M"
        elif token == "0":
            result = "0"
        else:
            result = f"v[{token!r}]"
        while peek() == "'":
            take()
            result = f"(~{result} & M)"
        return result

    def conjunction():
        terms = [primary()]
        while peek() is not None and (peek() in "&*" or peek() == "!" or peek() == "(" or re.match(r"\w", peek())):
            if peek() in "&*":
                take()
            terms.append(primary())
        return " & ".join(terms)

    def exclusive():
        terms = [conjunction()]
        while peek() == "^":
            take()
            terms.append(conjunction())
        return " ^ ".join(terms)

    def disjunction():
        terms = [exclusive()]
        while peek() in ("|", "+"):
            take()
            terms.append(exclusive())
        return " | ".join(terms)

    result = disjunction()
    if position != len(tokens):
        raise ValueError(f"cannot read function {function!r}")
    return result


# NETLIST
class Netlist:
    def __init__(self, path, library, top):
        module = json.load(open(path))["modules"][top]
        self.library = library
        self.ports = {}
        self.driver = {}
        self.cells = module["cells"]
        self.names = {}
        for name, net in module["netnames"].items():
            if net.get("hide_name"):
                continue
            for index, bit in enumerate(net["bits"]):
                self.names.setdefault(bit, f"{name}[{index}]" if len(net["bits"]) > 1 else name)
        for name, port in module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                key = f"{name}[{index}]" if len(port["bits"]) > 1 else name
                self.ports[key] = (port["direction"], bit)
                if port["direction"] == "input":
                    self.driver[bit] = ("port", key)
        for name, cell in self.cells.items():
            for pin, bits in cell["connections"].items():
                if cell["port_directions"].get(pin) != "output":
                    continue
                for index, bit in enumerate(bits):
                    self.driver[bit] = ("cell", name, pin, index)

    def kind(self, cell_name):
        cell = self.cells[cell_name]
        info = self.library.get(cell["type"])
        if info is None:
            return "macro"
        if info["gate"]:
            return "gate"
        if info["sequential"]:
            return "register"
        if not info["outputs"]:
            return "physical"
        return "logic"

    def pins(self, cell_name, pin):
        bits = self.cells[cell_name]["connections"][pin]
        if len(bits) == 1:
            return [(pin, bits[0])]
        return [(f"{pin}[{index}]", bit) for index, bit in enumerate(bits)]


def source_value(key):
    generator = random.Random(key)
    return generator.getrandbits(WIDTH)


class Simulator:
    def __init__(self, netlist):
        self.netlist = netlist
        self.values = {"0": 0, "1": MASK, "x": 0, "z": 0}
        self.compiled = {}

    def value(self, bit):
        if bit in self.values:
            return self.values[bit]
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                self.values[current] = 0
                stack.pop()
                continue
            if driver[0] == "port":
                name = driver[1]
                base = name.split("[")[0]
                self.values[current] = MASK * HELD[base] if base in HELD else source_value("port:" + name)
                stack.pop()
                continue
            _, cell_name, pin, index = driver
            kind = self.netlist.kind(cell_name)
            if kind != "logic":
                label = pin if len(self.netlist.cells[cell_name]["connections"][pin]) == 1 else f"{pin}[{index}]"
                self.values[current] = source_value(f"pin:{cell_name}/{label}")
                stack.pop()
                continue
            cell = self.netlist.cells[cell_name]
            missing = [bits[0] for input_pin, bits in cell["connections"].items()
                       if cell["port_directions"][input_pin] == "input" and bits[0] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            inputs = {input_pin: self.values[bits[0]] for input_pin, bits in cell["connections"].items()
                      if cell["port_directions"][input_pin] == "input"}
            function = self.netlist.library[cell["type"]]["outputs"][pin]
            if function not in self.compiled:
                self.compiled[function] = eval("lambda v, M: " + expression(function))
            self.values[current] = self.compiled[function](inputs, MASK)
            stack.pop()
        return self.values[bit]


# COMPARE POINTS
def compare_points(netlist):
    """(name, bit) of every point: register and gate inputs, macro inputs, outputs of the top."""
    points = {}
    for name, cell in netlist.cells.items():
        kind = netlist.kind(name)
        if kind not in ("register", "gate", "macro"):
            continue
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) != "input":
                continue
            if pin in ("CLK", "SCD", "SCE") and kind != "macro":
                continue
            for label, bit in netlist.pins(name, pin):
                points[f"{name}/{label}"] = bit
    for key, (direction, bit) in netlist.ports.items():
        if direction == "output" and key.split("[")[0] not in INSERTED_OUTPUTS:
            points[key] = bit
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--patch", required=True, help="Tcl data of the netlist patch")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    library = read_liberty(arguments.liberty)
    released = Netlist(arguments.released, library, arguments.top)
    new = Netlist(arguments.new, library, arguments.top)
    released_sim = Simulator(released)
    new_sim = Simulator(new)

    released_points = compare_points(released)
    new_points = compare_points(new)
    changed = []
    added = []
    for point, bit in sorted(new_points.items()):
        if point not in released_points:
            added.append(point)
        elif new_sim.value(bit) != released_sim.value(released_points[point]):
            changed.append(point)
    removed = sorted(set(released_points) - set(new_points))
    removed = [point for point in removed if "/" not in point or point.split("/")[0] not in new.cells]
    gone_cells = sorted({point.split("/")[0] for point in removed if "/" in point})

    # Released nets by value, their drivers' roots first: a buffer or delay cell's output
    # is taken only where no other net carries the value.
    by_value = {}
    for bit, driver in released.driver.items():
        if driver[0] == "cell" and released.kind(driver[1]) == "physical":
            continue
        value = released_sim.value(bit)
        ones = bin(value).count("1")
        if min(ones, WIDTH - ones) < MATCH_MINIMUM:
            continue
        rank = 1
        if driver[0] == "cell":
            master = released.cells[driver[1]]["type"]
            if re.match(r"sg13g2_(buf|dlygate)", master) or "clknet" in released.names.get(bit, ""):
                rank = 2
        best = by_value.get(value)
        if best is None or rank < best[0]:
            by_value[value] = (rank, bit)

    def released_net(bit):
        driver = released.driver.get(bit)
        if driver is None:
            return None
        if driver[0] == "port":
            return {"port": driver[1]}
        _, cell_name, pin, index = driver
        bits = released.cells[cell_name]["connections"][pin]
        label = pin if len(bits) == 1 else f"{pin}[{index}]"
        return {"pin": f"{cell_name}/{label}"}

    # PATCH
    new_cells = {}
    new_nets = {}
    new_registers = []
    order = []

    def build(bit):
        """Name of the released pin or port that carries the net, or of a net made here."""
        if bit in ("0", "1"):
            return {"constant": int(bit)}
        if bit in new_nets:
            return new_nets[bit]
        value = new_sim.value(bit)
        match = by_value.get(value)
        if match is not None:
            source = released_net(match[1])
            new_nets[bit] = source
            return source
        driver = new.driver[bit]
        if driver[0] == "port":
            raise SystemExit(f"input {driver[1]} has no released net of the same value")
        _, cell_name, pin, index = driver
        kind = new.kind(cell_name)
        if kind == "register" and cell_name not in released.cells:
            if cell_name not in new_registers:
                new_registers.append(cell_name)
            source = {"new_pin": f"{cell_name}/{pin}"}
            new_nets[bit] = source
            return source
        if kind != "logic":
            raise SystemExit(f"{cell_name}/{pin} is a cut point with no released net of the same value")
        cell = new.cells[cell_name]
        if re.match(r"sg13g2_buf_", cell["type"]):
            source = build(cell["connections"]["A"][0])
            new_nets[bit] = source
            return source
        source = {"new_pin": f"{cell_name}/{pin}"}
        new_nets[bit] = source
        connections = {}
        for input_pin, bits in cell["connections"].items():
            if cell["port_directions"][input_pin] == "input":
                connections[input_pin] = build(bits[0])
        new_cells[cell_name] = {"master": cell["type"], "inputs": connections, "output": pin}
        order.append(cell_name)
        return source

    rewired = []
    for point in changed + added:
        if point in new.ports:
            raise SystemExit(f"output {point} changed: the patch does not rewire outputs of the top")
        cell_name, label = point.split("/")
        source = build(new_points[point])
        if cell_name in released.cells:
            rewired.append((cell_name, label, source))
    index = 0
    while index < len(new_registers):
        name = new_registers[index]
        cell = new.cells[name]
        connections = {}
        for pin, bits in cell["connections"].items():
            if cell["port_directions"][pin] == "input":
                connections[pin] = build(bits[0]) if pin not in ("CLK", "RESET_B") else {"like": bits[0]}
        new_cells[name] = {"master": cell["type"], "inputs": connections, "output": "Q", "register": True}
        order.append(name)
        index += 1

    # Siblings of each new register: released registers on the same clock and reset nets
    siblings = {}
    for name in new_registers:
        cell = new.cells[name]
        clock = cell["connections"]["CLK"][0]
        reset = cell["connections"].get("RESET_B", ["1"])[0]
        siblings[name] = sorted(other for other, other_cell in new.cells.items()
                                if other != name and other in released.cells and new.kind(other) == "register"
                                and other_cell["connections"].get("CLK", [None])[0] == clock
                                and other_cell["connections"].get("RESET_B", ["1"])[0] == reset)[:200]
        if not siblings[name]:
            raise SystemExit(f"new register {name} has no released register on its clock and reset")

    def tcl(source):
        key, value = next(iter(source.items()))
        return f"{key} {{{value}}}"

    with open(arguments.patch, "w") as stream:
        stream.write("# Generated by eco/cones.py from the released and the resynthesized netlists.\n")
        stream.write("set eco_cells {\n")
        for name in order:
            cell = new_cells[name]
            inputs = " ".join(f"{pin} {{{tcl(source)}}}" for pin, source in sorted(cell["inputs"].items()))
            stream.write(f"  {{{{{name}}} {cell['master']} {cell['output']} {{{inputs}}}}}\n")
        stream.write("}\n")
        stream.write("set eco_rewired {\n")
        for cell_name, label, source in rewired:
            stream.write(f"  {{{{{cell_name}}} {{{label}}} {{{tcl(source)}}}}}\n")
        stream.write("}\n")
        stream.write("set eco_siblings {\n")
        for name, names in siblings.items():
            stream.write(f"  {{{name}}} {{{' '.join('{' + other + '}' for other in names)}}}\n")
        stream.write("}\n")

    with open(arguments.report, "w") as stream:
        stream.write(f"compare points: {len(new_points)} new netlist, {len(released_points)} released\n")
        stream.write(f"changed: {len(changed)}\nadded: {len(added)}\nremoved: {len(removed)}\n")
        for point in changed:
            stream.write(f"changed {point}\n")
        for point in added:
            stream.write(f"added {point}\n")
        for point in removed:
            stream.write(f"removed {point}\n")
        stream.write(f"cells copied: {len(order)} ({len(new_registers)} registers)\n")
        stream.write(f"pins rewired: {len(rewired)}\n")
        masters = {}
        for name in order:
            masters[new_cells[name]["master"]] = masters.get(new_cells[name]["master"], 0) + 1
        for master, count in sorted(masters.items()):
            stream.write(f"  {master} {count}\n")
    print(open(arguments.report).read().splitlines()[0:4], file=sys.stderr)
    if gone_cells:
        print(f"released cells with no counterpart: {len(gone_cells)}", file=sys.stderr)


if __name__ == "__main__":
    main()
