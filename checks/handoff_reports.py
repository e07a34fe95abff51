#!/usr/bin/env python3
import argparse
import json
import os
import re
import statistics
import sys
from collections import defaultdict

MODES = ("func", "shift", "bist")
ROLES = ("slow", "fast")
SIDES = {"setup": ("setup", "output_setup", "recovery"), "hold": ("hold", "output_hold", "removal")}
RAILS = ("VDD", "VSS")
WORKLOAD_SCALE = 1.25        # the supply targets hold at 1.25 times the peak workload's power
SLACK_DIGITS = 0.00006       # path reports print four decimals
LOG_DIGITS = 0.006           # the IR logs print three significant digits


class Unparsed(Exception):
    pass


def need(found, what):
    if found is None:
        raise Unparsed(what)
    return found


# SIGN-OFF REPORT
def read_report(run):
    path = os.path.join(run, "report.json")
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        raise Unparsed("%s: %s" % (path, error))
    for key in ("verdict", "figures", "checks"):
        need(report.get(key), "%s has no %s" % (path, key))
    return report


def items(report, check):
    found = report["checks"].get(check)
    need(found, "report.json has no %s check; was the run made with that group?" % check)
    return {item["name"]: item for item in found["items"]}


# TIMING
ITEM = re.compile(r"^(-?\d+(?:\.\d+)?(?:e-?\d+)?) ns \(at least (-?[\d.]+)\), (\S+) to (\S+)$")


def read_paths(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unparsed(str(error))
    blocks = re.split(r"^Startpoint: ", text, flags=re.M)[1:]
    need(blocks or None, "%s holds no path" % path)
    paths = []
    for number, block in enumerate(blocks, start=1):
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        group = re.search(r"^Path Group: (.+)$", block, re.M)
        slack = re.search(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not (end and group and slack):
            raise Unparsed("%s: path %d not understood" % (path, number))
        paths.append({"from": block.split()[0], "to": end.group(1), "group": group.group(1).strip(),
                      "slack": float(slack.group(1))})
    return paths


def corners_of(timing_items):
    corners = {}
    for name in timing_items:
        parts = name.split("/")
        if len(parts) == 3 and parts[0] == "setup":
            corners.setdefault(parts[2].split("_")[0], set()).add(parts[2])
    for role in ROLES:
        if len(corners.get(role, ())) != 1:
            raise Unparsed("report.json names %s as %s corners" % (sorted(corners.get(role, [])) or "no", role))
    return {role: corners[role].pop() for role in ROLES}


def timing(run, report):
    timing_items = items(report, "slack")
    corners = corners_of(timing_items)
    result = {}
    for mode in MODES:
        for role, corner in corners.items():
            entry = {"corner": corner}
            for side, checks in SIDES.items():
                found = []
                for check in checks:
                    item = need(timing_items.get("%s/%s/%s" % (check, mode, corner)),
                                "report.json has no item %s/%s/%s" % (check, mode, corner))
                    parsed = need(ITEM.match(item["text"]), "item %s not understood: %s" % (item["name"], item["text"]))
                    found.append({"check": check, "slack": float(parsed.group(1)), "from": parsed.group(3),
                                  "to": parsed.group(4), "status": item["status"]})
                figure = need(report["figures"].get("%s_slack_%s_%s_ns" % (side, mode, corner)),
                              "report.json has no figure %s_slack_%s_%s_ns" % (side, mode, corner))
                paths = read_paths(os.path.join(run, "timing", mode, corner, "%s.rpt" % side))
                groups = {}
                for path in paths:
                    if path["slack"] < groups.get(path["group"], {"slack": float("inf")})["slack"]:
                        groups[path["group"]] = path
                worst = min(found, key=lambda path: path["slack"])
                reported = min(path["slack"] for path in paths)
                if abs(reported - figure) > SLACK_DIGITS or abs(worst["slack"] - figure) > 1e-4 * max(1.0, abs(figure)):
                    raise Unparsed("%s %s %s: report.json gives %.6f, its items %.6f and %s.rpt %.4f"
                                   % (mode, corner, side, figure, worst["slack"], side, reported))
                worst_group = min(groups.values(), key=lambda path: path["slack"])["group"]
                entry[side] = {"slack": figure, "worst": dict(worst, group=worst_group), "checks": found,
                               "groups": {name: path["slack"] for name, path in sorted(groups.items())}}
            result.setdefault(mode, {})[role] = entry
    return result


def timing_text(run, figures):
    lines = ["Worst setup and hold paths of sign-off run %s, slow and fast corners, extracted parasitics" % run, ""]
    for mode, roles in figures.items():
        for role, entry in roles.items():
            lines.append("%s, %s" % (mode, entry["corner"]))
            for side in SIDES:
                data = entry[side]
                lines.append("  %-6s worst %+.4f ns in path group %s" % (side, data["slack"], data["worst"]["group"]))
                for path in data["checks"]:
                    lines.append("    %-13s %+.4f ns  %s -> %s" % (path["check"], path["slack"], path["from"], path["to"]))
                lines.append("    by group:   " + ", ".join("%s %+.4f" % item for item in data["groups"].items()))
            lines.append("")
    return lines


# STATIC IR DROP
DROP = re.compile(r"^(-?[\d.]+) % \(at most ([\d.]+)\), (-?[\d.]+) mV at (\S+) \((-?[\d.]+), (-?[\d.]+)\)$")


def ir(run, report):
    drop_items = items(report, "ir")
    power = need(report["figures"].get("power_mw"), "report.json has no figure power_mw")
    result = {"power_mw": power, "notes": report["checks"]["ir"].get("notes", []), "rails": {}}
    for rail in RAILS:
        item = need(drop_items.get("drop/%s" % rail), "report.json has no item drop/%s" % rail)
        parsed = need(DROP.match(item["text"]), "item drop/%s not understood: %s" % (rail, item["text"]))
        percent, limit, millivolts = (float(value) for value in parsed.group(1, 2, 3))
        log = os.path.join(run, "ir", "%s.log" % rail)
        try:
            text = open(log).read()
        except OSError as error:
            raise Unparsed(str(error))
        logged = need(re.search(r"^Worstcase IR drop: ([\d.e+-]+) V$", text, re.M), "%s has no worst-case drop" % log)
        if abs(float(logged.group(1)) * 1e3 - millivolts) > LOG_DIGITS * max(millivolts, 1.0):
            raise Unparsed("%s: the log gives %s V and report.json %.3f mV" % (rail, logged.group(1), millivolts))
        result["rails"][rail] = {"percent": percent, "limit_percent": limit, "millivolts": millivolts,
                                 "percent_scaled": WORKLOAD_SCALE * percent, "instance": parsed.group(4),
                                 "x": float(parsed.group(5)), "y": float(parsed.group(6)), "status": item["status"]}
    return result


def ir_text(run, figures):
    lines = ["Static IR drop of sign-off run %s at the peak workload's power of %.1f mW (an estimate from typical Liberty)"
             % (run, figures["power_mw"]), ""]
    lines.append("%-4s %9s %10s %12s %10s  %s" % ("rail", "drop (mV)", "at peak", "at 1.25 x", "limit", "worst instance (x, y um)"))
    for rail, data in figures["rails"].items():
        lines.append("%-4s %9.2f %9.3f%% %11.3f%% %9.2f%%  %s (%.2f, %.2f)" % (
            rail, data["millivolts"], data["percent"], data["percent_scaled"], data["limit_percent"], data["instance"], data["x"], data["y"]))
    lines += ["", "The limit is the sign-off command's, at the workload's own power."]
    lines += ["note: " + note for note in figures["notes"]]
    return lines


# SUPPLY EM
def em(log):
    try:
        text = open(log).read()
    except OSError as error:
        raise Unparsed(str(error))
    if "cannot read the inputs" in text:
        raise Unparsed("the EM check could not read its inputs: " + text.strip().splitlines()[-1])
    rails = {}
    for match in re.finditer(r"^(\S+): (\d+) segments read from \S+, (\d+) of them matched to no wire or via; (\d+) vias", text, re.M):
        rails[match.group(1)] = {"segments": int(match.group(2)), "unmatched": int(match.group(3))}
    for rail in RAILS:
        need(rails.get(rail), "%s: no currents read for %s" % (log, rail))
    header = need(re.search(r"^worst ratio to (\d+)% of the LEF DC limit at ([\d.]+) x the workload's current:$", text, re.M),
                  "%s has no table of worst ratios" % log)
    layers = {}
    for match in re.finditer(r"^  (\S.*?)\s+(\d+) items, worst\s+(-?[\d.]+): (.*)$", text, re.M):
        layers[match.group(1)] = {"items": int(match.group(2)), "ratio": float(match.group(3)), "where": match.group(4)}
    need(layers or None, "%s has an empty table of worst ratios" % log)
    passed = re.search(r"^supply EM check passed$", text, re.M)
    failed = re.search(r"^SUPPLY EM CHECK FAILED: (\d+) item\(s\)$", text, re.M)
    need(passed or failed, "%s has no verdict" % log)
    return {"share_percent": int(header.group(1)), "scale": float(header.group(2)), "rails": rails, "layers": layers,
            "over": int(failed.group(1)) if failed else 0, "faults": re.findall(r"^FAULT: (.*)$", text, re.M)[:10]}


def em_text(run, figures):
    lines = ["Supply EM of sign-off run %s, from the currents of its IR analysis (an estimate from typical Liberty)" % run,
             "ratio of each item's current at %.2f x the peak workload to %d%% of its LEF DC limit" % (figures["scale"], figures["share_percent"]), ""]
    lines.append("%-20s %8s %7s  %s" % ("layer", "items", "worst", "where"))
    for layer, data in figures["layers"].items():
        lines.append("%-20s %8d %7.2f  %s" % (layer, data["items"], data["ratio"], data["where"]))
    lines.append("")
    lines.append("%d items over the limit" % figures["over"] if figures["over"] else "no item over the limit")
    lines += ["  " + fault for fault in figures["faults"]]
    return lines


# CLOCKS
def read_session(path):
    try:
        rows = [line.rstrip("\n").split("\t") for line in open(path)]
    except OSError as error:
        raise Unparsed(str(error))
    need(rows and rows[0][0] == "session" or None, "%s does not start with its session" % path)
    session = {"mode": rows[0][1], "corner": rows[0][2], "clocks": {}, "sinks": defaultdict(dict), "kinds": {},
               "interfaces": {}, "ports": []}
    for number, row in enumerate(rows[1:], start=2):
        try:
            if row[0] == "clock":
                session["clocks"][row[1]] = {"period": float(row[3]), "fall": float(row[4]), "mean": float(row[5])}
            elif row[0] == "sink":
                clock, pin, kind, edge, early, late = row[1], row[2], row[3], row[4], float(row[5]), float(row[6])
                if pin in session["sinks"][clock]:
                    raise Unparsed("%s line %d: %s is reached by both edges of %s" % (path, number, pin, clock))
                session["sinks"][clock][pin] = ((early + late) / 2, edge)
                session["kinds"][pin] = kind
            elif row[0] == "interface":
                session["interfaces"][row[1]] = int(row[2])
            elif row[0] == "port":
                session["ports"].append(tuple(row[1:5]))
            else:
                raise ValueError(row[0])
        except (ValueError, IndexError):
            raise Unparsed("%s line %d not understood: %s" % (path, number, "\t".join(row)))
    need(session["clocks"] or None, "%s names no clock" % path)
    need(session["interfaces"] or None, "%s traces no interface" % path)
    return session


def clock_session(path):
    session = read_session(path)
    latency = {}
    for clock, pins in session["sinks"].items():
        need(session["clocks"].get(clock), "%s: sinks of an unknown clock %s" % (path, clock))
        fall = session["clocks"][clock]["fall"]
        latency[clock] = {pin: time - (fall if edge == "v" else 0.0) for pin, (time, edge) in pins.items()}

    clocks = {}
    for clock, data in session["clocks"].items():
        flops = [time for pin, time in latency.get(clock, {}).items() if session["kinds"][pin] == "flop"]
        macros = [time for pin, time in latency.get(clock, {}).items() if session["kinds"][pin] == "macro"]
        need(flops or None, "%s: %s reaches no flop" % (path, clock))
        clocks[clock] = {"period": data["period"], "flops": len(flops), "min": min(flops), "max": max(flops),
                         "mean": statistics.fmean(flops), "reference": data["mean"], "macros": len(macros),
                         "macro_min": min(macros) if macros else None, "macro_max": max(macros) if macros else None}

    registers = defaultdict(set)
    for interface, direction, port, register in session["ports"]:
        if register == "none" or register.startswith(("pin:", "port:")):
            raise Unparsed("%s: %s (%s) meets %s, which is no register or clock gate" % (path, port, interface, register))
        owners = [clock for clock in latency if register in latency[clock]]
        need(owners or None, "%s: %s, the register of %s, has no clock arrival" % (path, register, port))
        for clock in owners:
            registers[(clock, interface, direction)].add(register)
    for interface, count in session["interfaces"].items():
        if count == 0 or not any(key[1] == interface for key in registers):
            raise Unparsed("%s: interface %s has no port register" % (path, interface))

    ports = []
    for (clock, interface, direction), pins in sorted(registers.items()):
        times = {pin: latency[clock][pin] for pin in pins}
        reference = clocks[clock]["reference"]
        farthest = max(times, key=lambda pin: abs(times[pin] - reference))
        ports.append({"clock": clock, "interface": interface, "direction": direction, "registers": len(pins),
                      "min": min(times.values()), "max": max(times.values()),
                      "spread": max(times.values()) - min(times.values()),
                      "offset": times[farthest] - reference, "farthest": farthest})
    return {"mode": session["mode"], "corner": session["corner"], "clocks": clocks, "ports": ports}


def clocks_text(run, sessions):
    lines = ["Clock insertion delay and skew at the port registers, on the database and extracted parasitics of",
             "sign-off run %s. Times are in ns from the clock pin, midway between early and late arrival," % run,
             "with the constraints' driver on the pin; the reference is the mean over the clock's flops, from",
             "which the port budgets count.", ""]
    lines.append("%-6s %-5s %-9s %6s %7s %7s %7s %7s %7s %7s" % ("mode", "corner", "clock", "flops", "min", "mean",
                                                               "max", "skew", "ref", "macros"))
    for session in sessions:
        for clock, data in session["clocks"].items():
            macros = "%d: %.3f-%.3f" % (data["macros"], data["macro_min"], data["macro_max"]) if data["macros"] else "-"
            lines.append("%-6s %-5s %-9s %6d %7.3f %7.3f %7.3f %7.3f %7.3f  %s" % (
                session["mode"], session["corner"], clock, data["flops"], data["min"], data["mean"], data["max"],
                data["max"] - data["min"], data["reference"], macros))
    lines += ["", "%-6s %-5s %-9s %-10s %-3s %5s %7s %7s %7s %8s  %s" % (
        "mode", "corner", "clock", "interface", "dir", "regs", "min", "max", "spread", "off ref", "farthest register")]
    for session in sessions:
        for port in session["ports"]:
            lines.append("%-6s %-5s %-9s %-10s %-3s %5d %7.3f %7.3f %7.3f %+8.3f  %s" % (
                session["mode"], session["corner"], port["clock"], port["interface"], port["direction"], port["registers"],
                port["min"], port["max"], port["spread"], port["offset"], port["farthest"]))
    return lines


# MAIN
def write(path, lines):
    with open(path + ".part", "w") as stream:
        stream.write("\n".join(lines) + "\n")
    os.replace(path + ".part", path)


def main():
    parser = argparse.ArgumentParser(description="hand-off reports from a sign-off run")
    parser.add_argument("--run", required=True, help="the sign-off run folder")
    parser.add_argument("--em", required=True, help="output of the supply EM check on that run")
    parser.add_argument("--clocks", nargs="+", required=True, help="clock tables, one per mode and corner")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    report = read_report(options.run)
    figures = {"run": options.run, "verdict": report["verdict"], "ran": sorted(report["checks"]),
               "not_run": report.get("not_run", []),
               "timing": timing(options.run, report), "ir": ir(options.run, report), "em": em(options.em),
               "clocks": [clock_session(path) for path in options.clocks]}
    roles = {(session["mode"], session["corner"]) for session in figures["clocks"]}
    for mode in ("func", "shift"):
        for role in ROLES:
            need((mode, role) in roles or None, "no clock table for %s at the %s corner" % (mode, role))

    os.makedirs(options.out, exist_ok=True)
    write(os.path.join(options.out, "timing.rpt"), timing_text(options.run, figures["timing"]))
    write(os.path.join(options.out, "ir.rpt"), ir_text(options.run, figures["ir"]))
    write(os.path.join(options.out, "em.rpt"), em_text(options.run, figures["em"]))
    write(os.path.join(options.out, "clocks.rpt"), clocks_text(options.run, figures["clocks"]))
    write(os.path.join(options.out, "figures.json"), [json.dumps(figures, indent=1)])
    print("hand-off reports of %s (%s) written to %s" % (options.run, report["verdict"], options.out))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Unparsed as error:
        print("HAND-OFF REPORTS FAILED: %s" % error)
        sys.exit(1)
