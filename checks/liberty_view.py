#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

DESIGN = "cowfish_tcu"
TOP = DESIGN + "_top"
VIEWS = {"slow": ("slow_1p08V_125C", "slow_1p08V_125C"),
         "typ": ("typ_1p20V_25C", "typ_1p20V_25C"),
         "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C")}

# PORTS LEFT OUT
CLOCKS = ("core_clk", "cap_clk", "jtag_tck")
RESETS = ("core_rst_n", "cap_rst_n", "jtag_trst_n")  # bounded without clock latency, which a view cannot hold
HELD = ("test_mode", "scan_en")  # constant by case analysis

# Tolerance in ns at every port with one transition at every input, and with the signed-off
# drivers at every port whose capacitance and clock pin capacitance stay under SHORT_PF
TOLERANCE_NS = 0.005
SHORT_PF = 0.020

# One input transition on a point of the view's tables
SLEW = 0.174

DELAY = re.compile(r"^(set_(?:input|output)_delay) (\S+) -clock \[get_clocks \{(\S+)\}\] (.*?)-reference_pin \[get_pins \{([^}]+)\}\] (.*)$")


def commands(text):
    """The SDC's commands, each with its continuation lines joined."""
    found = []
    part = ""
    for line in text.splitlines():
        part += line.rstrip("\\") + (" " if line.endswith("\\") else "")
        if not line.endswith("\\"):
            found.append(part)
            part = ""
    return found


def references(sdc):
    pins = {}
    for command in commands(sdc):
        match = DELAY.match(command)
        if match:
            pins[match.group(5)] = match.group(3)
    if not pins:
        raise ValueError("no port delay with a reference register")
    return pins


def numeric(sdc, arrivals, boundary, slew=None):
    """The constraints with each reference register's arrival written into its port delays.
    With boundary set, only what a top around the timing view can hold. With slew set, every
    input gets that transition in place of its driving cell."""
    kept = []
    for command in commands(sdc):
        match = DELAY.match(command)
        if slew is not None and command.startswith("set_driving_cell "):
            command = "set_input_transition %.6f %s" % (slew, command[command.rindex("[get_ports"):])
        if match:
            name, value, clock, middle, pin, rest = match.groups()
            options = (middle + rest).split()
            if "-max" not in options and "-min" not in options:
                raise ValueError("port delay without -min or -max: " + command[:120])
            rise_early, rise_late, fall_early, fall_late = arrivals[pin]
            if "-clock_fall" in options:
                arrival = fall_late if "-max" in options else fall_early
            else:
                arrival = rise_late if "-max" in options else rise_early
            value = float(value) + (arrival if name == "set_input_delay" else -arrival)
            command = "%s %.6f -clock [get_clocks {%s}] %s%s" % (name, value, clock, middle, rest)
        elif boundary:
            word = command.split(" ", 1)[0]
            if word.startswith("#") or not command.strip():
                continue
            if word in ("current_design", "set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path",
                        "set_max_fanout", "set_max_transition", "set_max_capacitance"):
                continue
            if word == "set_case_analysis" and "[get_ports" not in command:
                continue
            if "[get_pins" in command or "[get_cells" in command:
                raise ValueError("the top cannot hold: " + command[:120])
        kept.append(command)
    return "\n".join(kept) + "\n"


def pin_capacitance(view):
    found = {}
    for block in open(view).read().split('pin("')[1:]:
        name = block[:block.index('"')]
        value = re.search(r"^\s*capacitance : ([-0-9.e]+)\s*;", block, re.M)
        if value:
            found[name] = float(value.group(1))
    if not found:
        raise ValueError("no pin capacitance in %s" % view)
    return found


def port_clocks(sdc):
    found = {}
    for command in commands(sdc):
        match = re.match(r"^set_(?:input|output)_delay \S+ -clock \[get_clocks \{(\S+)\}\] .*\[get_ports \{([^}]+)\}\]$", command)
        if match:
            found.setdefault(match.group(2), set()).add(match.group(1))
    return found


def netlist_ports(netlist):
    """(direction, width, name) of each port declaration of the block."""
    text = open(netlist).read()
    body = text[text.index("module %s " % DESIGN):]
    body = body[:body.index("endmodule")]
    ports = re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\S+?)\s*;", body, re.M)
    if not ports:
        raise ValueError("no ports in %s" % netlist)
    return ports


def top_netlist(ports):
    """A top that holds the block's timing view alone, port for port."""
    lines = ["module %s (%s);" % (TOP, ", ".join(name for _, _, name in ports))]
    lines += ["  %s %s%s;" % (direction, width + " " if width else "", name) for direction, width, name in ports]
    lines.append("  %s u_block (%s);" % (DESIGN, ", ".join(".%s(%s)" % (name, name) for _, _, name in ports)))
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def session(name, work, environment, threads):
    log = os.path.join(work, name + ".log")
    environment = dict(os.environ, OUT=os.path.join(work, name + ".tsv"), **environment)
    with open(log, "w") as stream:
        script = os.path.join(os.path.dirname(__file__), "liberty_view.tcl")
        done = subprocess.run(["sta", "-no_splash", "-exit", "-threads", str(threads), script],
                              env=environment, stdout=stream, stderr=subprocess.STDOUT, timeout=1800)
    if done.returncode:
        raise ValueError("session %s stopped (exit %d), see %s" % (name, done.returncode, log))
    found = {"port": {}, "reference": {}}
    finished = False
    for line in open(environment["OUT"]):
        words = line.rstrip("\n").split("\t")
        if words[0] == "port" and len(words) == 4:
            found["port"][words[1]] = tuple(None if value == "none" else float(value) for value in words[2:])
        elif words[0] == "reference" and len(words) == 7:
            found["reference"][words[2]] = tuple(float(value) for value in words[3:])
        elif words[0] == "end":
            finished = True
        else:
            raise ValueError("%s: cannot read %r" % (environment["OUT"], line[:80]))
    if not finished or not found["port"]:
        raise ValueError("%s ends early" % environment["OUT"])
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--corners", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--sram", required=True)
    parser.add_argument("--macros", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--all-short", action="store_true",
                        help="fail where any port's lumped capacitance, or that of a clock timing it, reaches SHORT_PF")
    arguments = parser.parse_args()
    work = os.path.join(arguments.handoff, "liberty_check")
    os.makedirs(work, exist_ok=True)
    netlist = os.path.join(arguments.handoff, DESIGN + ".v")
    ports = netlist_ports(netlist)
    directions = {name: direction for direction, _, name in ports}
    top = os.path.join(work, TOP + ".v")
    with open(top, "w") as stream:
        stream.write(top_netlist(ports))

    faults = []
    short_ports = set()
    print("%-5s %-7s %-5s %-6s %-5s %6s %9s %9s %9s %9s %s" % ("corner", "inputs", "ports", "check", "side", "count", "flat",
                                                              "view", "diff (ps)", "port (ps)", "at (lumped capacitance)"))
    for corner in arguments.corners.split():
        cells, macros = VIEWS[corner]
        kit = [os.path.join(arguments.platform, "lib", "sg13g2_stdcell_%s.lib" % cells)]
        flat_libraries = kit + [os.path.join(arguments.sram, "lib", "%s_%s.lib" % (macro, macros)) for macro in arguments.macros.split()]
        sdc_path = os.path.join(arguments.handoff, "func_%s.sdc" % corner)
        sdc = open(sdc_path).read()
        spef = os.path.join(arguments.handoff, "%s_%s.spef" % (DESIGN, corner))
        flat = {"LIBERTY": " ".join(flat_libraries), "NETLIST": netlist, "TOP": DESIGN, "SPEF": spef}

        # Flat timing with the reference registers, and their arrivals
        pins = references(sdc)
        named = dict(flat, SDC=sdc_path, REFERENCES=" ".join("%s {%s}" % (clock, pin) for pin, clock in sorted(pins.items())))
        signed = session("flat_%s" % corner, work, named, arguments.threads)

        # The same budgets as numbers, checked on the flat netlist first
        written = {}
        for name, boundary, slew in (("numeric", False, None), ("top", True, None), ("numeric_slew", False, SLEW),
                                     ("top_slew", True, SLEW)):
            written[name] = os.path.join(work, "func_%s_%s.sdc" % (corner, name))
            with open(written[name], "w") as stream:
                stream.write(numeric(sdc, signed["reference"], boundary, slew))
        plain = session("flat_numeric_%s" % corner, work, dict(flat, SDC=written["numeric"]), arguments.threads)
        for port, values in signed["port"].items():
            for side, ours, theirs in zip(("max", "min"), plain["port"].get(port, (None, None)), values):
                if (ours is None) != (theirs is None) or ours is not None and abs(ours - theirs) > 0.0005:
                    faults.append("%s: port delays as numbers move %s slack at %s from %s to %s" % (corner, side, port, theirs, ours))

        # The timing view in a top of its own, with the signed-off drivers and with one
        # transition at every input
        view = os.path.join(arguments.handoff, "%s_%s.lib" % (DESIGN, corner))
        top_libraries = " ".join(kit + [view])
        pairs = {
            "drivers": (signed, session("view_%s" % corner, work, {"LIBERTY": top_libraries, "NETLIST": top, "TOP": TOP,
                                                                   "SDC": written["top"]}, arguments.threads)),
            "slew": (session("flat_slew_%s" % corner, work, dict(flat, SDC=written["numeric_slew"]), arguments.threads),
                     session("view_slew_%s" % corner, work, {"LIBERTY": top_libraries, "NETLIST": top, "TOP": TOP,
                                                             "SDC": written["top_slew"]}, arguments.threads)),
        }
        # A port is short where the view's lumped capacitance at it, and at the pins of the
        # clocks that time it, stays under SHORT_PF
        capacitance = pin_capacitance(view)
        clocks = port_clocks(open(written["numeric"]).read())
        lumped = {}
        causes = {}
        for port in signed["port"]:
            if port not in capacitance:
                faults.append("%s: the view has no pin %s" % (corner, port))
                continue
            own = capacitance[port] if directions.get(port.split("[")[0]) == "input" else 0.0
            lumped[port] = max([own] + [capacitance.get(clock, 1.0) for clock in clocks.get(port, ())])
            causes[port] = max([(own, port)] + [(capacitance.get(clock, 1.0), clock) for clock in clocks.get(port, ())])[1]
        long_ports = sorted((port for port in lumped if lumped[port] >= SHORT_PF), key=lambda port: (-lumped[port], port))
        if arguments.all_short and long_ports:
            # Most ports are long through the clock that times them, so those are counted by clock.
            own = [port for port in long_ports if causes[port] == port]
            timed = {}
            for port in long_ports:
                if causes[port] != port:
                    timed[causes[port]] = timed.get(causes[port], 0) + 1
            faults.append("%s: %d of %d ports are not short (lumped capacitance at or over %.0f fF); at their own pin %s; "
                          "through the clock that times them %s" % (
                              corner, len(long_ports), len(lumped), SHORT_PF * 1000,
                              ", ".join("%s %.1f fF" % (port, lumped[port] * 1000) for port in own[:10]) or "none",
                              ", ".join("%d ports at %s %.1f fF" % (count, clock, capacitance.get(clock, 1.0) * 1000)
                                        for clock, count in sorted(timed.items(), key=lambda item: -item[1])) or "none"))

        for inputs, (flat_found, view_found) in pairs.items():
            for check in ("input", "output"):
                for index, side in enumerate(("max", "min")):
                    compared = []
                    for port, values in flat_found["port"].items():
                        if port in CLOCKS + RESETS + HELD or directions.get(port.split("[")[0]) != check:
                            continue
                        theirs = values[index]
                        ours = view_found["port"].get(port, (None, None))[index]
                        if theirs is not None or ours is not None:
                            compared.append((port, theirs, ours))
                    one_sided = [port for port, theirs, ours in compared if theirs is None or ours is None]
                    if one_sided:
                        faults.append("%s %s %s %s: slack on one side only at %s" % (corner, inputs, check, side, " ".join(one_sided[:4])))
                    both = [(port, theirs, ours) for port, theirs, ours in compared if theirs is not None and ours is not None]
                    if not both:
                        faults.append("%s %s %s %s: no port compared" % (corner, inputs, check, side))
                        continue
                    classes = {"all": both} if inputs == "slew" else {
                        "short": [item for item in both if lumped.get(item[0], 1.0) < SHORT_PF],
                        "long": [item for item in both if lumped.get(item[0], 1.0) >= SHORT_PF]}
                    for ports, items in classes.items():
                        if not items:
                            if ports == "short":
                                print("%-5s %-7s %-5s %-6s %-5s no port is short, so none is bounded" % (corner, inputs, ports, check, side))
                            continue
                        if ports == "short":
                            short_ports.update(port for port, _, _ in items)
                        worst_flat = min(theirs for _, theirs, _ in items)
                        worst_view = min(ours for _, _, ours in items)
                        port, theirs, ours = max(items, key=lambda item: abs(item[2] - item[1]))
                        print("%-5s %-7s %-5s %-6s %-5s %6d %9.4f %9.4f %+9.1f %+9.1f %s (%.3f pF)" % (corner, inputs, ports, check,
                              side, len(items), worst_flat, worst_view, (worst_view - worst_flat) * 1000, (ours - theirs) * 1000,
                              port, lumped.get(port, 0.0)))
                        if ports != "long" and abs(ours - theirs) > TOLERANCE_NS:
                            faults.append("%s %s %s %s: the view's slack at %s differs from flat timing by %+.1f ps, over %.0f ps"
                                          % (corner, inputs, check, side, port, (ours - theirs) * 1000, TOLERANCE_NS * 1000))

    for text in faults:
        print("FAULT: " + text)
    if faults:
        print("LIBERTY VIEW CHECK FAILED: %d fault(s)" % len(faults))
        return 1
    print("liberty view check passed: every port within %.0f ps with one input transition, and every short port with the drivers"
          " (%d short ports%s)" % (TOLERANCE_NS * 1000, len(short_ports), ", every port short" if arguments.all_short else ""))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, subprocess.TimeoutExpired) as error:
        print("LIBERTY VIEW CHECK FAILED: cannot run: %s" % error)
        sys.exit(1)
