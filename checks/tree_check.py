import argparse
import collections
import os
import sys

SPREAD_NS = 0.300
AHEAD_NS = (0.450, 0.750)
LEAF_LOADS = 7
MACROS = 11
CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
CHECKS = {"recovery": "max", "removal": "min"}

# The session must see the same mean as the sign-off's own report of the same corner.
AGREEMENT_NS = 0.001


class Unreadable(Exception):
    pass


def session(path):
    found = {"flops": {}, "macros": [], "loads": [], "nets": [], "passed": [], "other": []}
    header = mean = root = end = None
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                if fields[0] == "session" and len(fields) == 4:
                    header = fields
                elif fields[0] == "mean" and len(fields) == 4 and fields[1] == "core_clk":
                    mean = (float(fields[2]), int(fields[3]))
                elif fields[0] == "flop" and len(fields) == 3:
                    found["flops"][fields[1]] = float(fields[2])
                elif fields[0] == "macro" and len(fields) == 4:
                    found["macros"].append((fields[1], fields[2], None if fields[3] == "none" else float(fields[3])))
                elif fields[0] == "root" and len(fields) == 3:
                    root = fields[1:]
                elif fields[0] == "load" and len(fields) == 5:
                    found["loads"].append((fields[1], int(fields[2]), int(fields[3]), fields[4]))
                elif fields[0] == "pass" and len(fields) == 5:
                    found["passed"].append((fields[1], fields[2], fields[3], int(fields[4])))
                elif fields[0] == "other" and len(fields) == 4:
                    found["other"].append((fields[1], fields[2], int(fields[3])))
                elif fields[0] == "net" and len(fields) == 5:
                    found["nets"].append((fields[1], int(fields[2]), int(fields[3]), int(fields[4])))
                elif fields[0] == "end" and len(fields) == 3:
                    end = (int(fields[1]), int(fields[2]))
                else:
                    raise ValueError
            except ValueError:
                raise Unreadable(f"{path}:{number}: cannot read this line")
    if header is None or header[1] != "slow":
        raise Unreadable(f"{path}: no session line for the slow corner")
    if end is None:
        raise Unreadable(f"{path}: cut short, no end line")
    if mean is None or not found["flops"] or mean[1] != len(found["flops"]) or end[0] != len(found["flops"]):
        raise Unreadable(f"{path}: the core_clk flops and their mean do not agree")
    if abs(mean[0] - sum(found["flops"].values()) / len(found["flops"])) > AGREEMENT_NS:
        raise Unreadable(f"{path}: the mean of core_clk is not the mean of its flops")
    if root is None or end[1] != len(found["nets"]):
        raise Unreadable(f"{path}: the reset tree walk is incomplete")
    found["mean"] = mean[0]
    found["root"] = root
    return found


def signoff_report(path, with_sinks):
    """Worst recovery and removal slack, and the core_clk sinks where asked for."""
    worst = {}
    sinks = {}
    finished = False
    with open(path) as report:
        for number, line in enumerate(report, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack":
                if len(fields) != 7:
                    raise Unreadable(f"{path}:{number}: cannot read this slack line")
                side, check = fields[1], fields[2]
                if check not in CHECKS:
                    continue
                if side != CHECKS[check]:
                    raise Unreadable(f"{path}:{number}: {check} slack on the {side} side")
                slack = float(fields[4])
                if check not in worst or slack < worst[check][0]:
                    worst[check] = (slack, fields[5], fields[6])
            elif fields[0] == "sink" and with_sinks:
                if len(fields) != 4:
                    raise Unreadable(f"{path}:{number}: cannot read this sink line")
                if fields[1] == "core_clk":
                    sinks[fields[2]] = float(fields[3])
            elif fields[0] == "end":
                finished = True
    if not finished:
        raise Unreadable(f"{path}: cut short, no end line")
    for check in CHECKS:
        if check not in worst:
            raise Unreadable(f"{path}: no {check} check")
    if with_sinks and not sinks:
        raise Unreadable(f"{path}: no core_clk sink")
    return worst, sinks


def floors(path):
    found = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or fields[1] not in CORNERS or fields[2] not in CHECKS:
                raise Unreadable(f"{path}:{number}: cannot read this line")
            try:
                found[tuple(fields[:3])] = float(fields[3])
            except ValueError:
                raise Unreadable(f"{path}:{number}: cannot read this line")
    if not found:
        raise Unreadable(f"{path}: no floor")
    return found


def report_path(timing, mode, corner):
    return os.path.join(timing, mode, CORNERS[corner], "sta.tsv")


def write_floors(args, modes):
    lines = [f"# Recovery and removal floors (ns), measured by make tree-floors on the final database of {args.run}: "
             "the worst slack of each mode and corner in the sign-off's own timing reports"]
    for mode in modes:
        for corner in CORNERS:
            worst, _ = signoff_report(report_path(args.timing, mode, corner), False)
            for check in CHECKS:
                lines.append(f"{mode}\t{corner}\t{check}\t{worst[check][0]:.6f}")
    with open(args.floors, "w") as table:
        table.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


def spread(values, signed=True):
    low, high = min(values), max(values)
    return f"{low:+.3f} to {high:+.3f}" if signed else f"{low:.3f} to {high:.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", nargs="?", help="the session's table of the slow corner")
    parser.add_argument("--timing", required=True, help="the sign-off run's timing folder")
    parser.add_argument("--modes", default="func shift bist")
    parser.add_argument("--floors", required=True)
    parser.add_argument("--run", required=True, help="name of the sign-off run")
    parser.add_argument("--write-floors", action="store_true", help="measure the floors on this run and write them")
    args = parser.parse_args()
    modes = args.modes.split()
    if not modes:
        raise Unreadable("no mode named")
    if args.write_floors:
        return write_floors(args, modes)
    if not args.table:
        raise Unreadable("no session table given")

    found = session(args.table)
    limits = floors(args.floors)
    rows = []
    misses = []

    # CORE CLOCK SPREAD
    mean = found["mean"]
    flops = found["flops"]
    offsets = {pin: arrival - mean for pin, arrival in flops.items()}
    spares = sum(1 for pin in flops if pin.startswith("spare_"))
    outside = sorted((pin for pin, offset in offsets.items() if abs(offset) > SPREAD_NS), key=lambda pin: -abs(offsets[pin]))
    latest = max(offsets, key=offsets.get)
    earliest = min(offsets, key=offsets.get)
    rows.append(("core_clk mean arrival at the flops, slow (ns)", f"{mean:.3f}", "", ""))
    rows.append(("core_clk flops, spare flops included", f"{len(flops)} ({spares} spare)", "", ""))
    rows.append(("flop arrival against the mean, slow (ns)", spread(offsets.values()), f"within {SPREAD_NS:.3f}",
                 "FAIL" if outside else "pass"))
    rows.append(("latest flop", f"{latest} {offsets[latest]:+.3f}", "", ""))
    rows.append(("earliest flop", f"{earliest} {offsets[earliest]:+.3f}", "", ""))
    late_spares = sum(1 for pin in outside if pin.startswith("spare_"))
    rows.append(("flops over the bound", f"{len(outside)} ({late_spares} spare)", "0", "FAIL" if outside else "pass"))
    if outside:
        misses.append(f"{len(outside)} core_clk flop(s) more than {SPREAD_NS:.3f} ns from the mean of {mean:.3f} ns at slow: "
                      + ", ".join(f"{pin} {offsets[pin]:+.3f}" for pin in outside[:10]) + (" ..." if len(outside) > 10 else ""))

    # SRAM CLOCKS AHEAD OF THE FLOPS
    instances = sorted({instance for instance, _, _ in found["macros"]})
    ahead = {}
    for instance, pin, arrival in found["macros"]:
        if arrival is None:
            misses.append(f"SRAM clock pin {pin} has no core_clk arrival")
            continue
        ahead[pin] = mean - arrival
    outside_band = [pin for pin, time in sorted(ahead.items()) if not AHEAD_NS[0] <= time <= AHEAD_NS[1]]
    rows.append(("SRAM clock pins (macros)", f"{len(found['macros'])} ({len(instances)})", f"{MACROS} macros",
                 "pass" if len(instances) == MACROS else "FAIL"))
    if len(instances) != MACROS:
        misses.append(f"{len(instances)} SRAM macros clocked, expected {MACROS}")
    if ahead:
        rows.append(("SRAM clocks ahead of the mean, slow (ns)", spread(ahead.values(), False),
                     f"{AHEAD_NS[0]:.3f} to {AHEAD_NS[1]:.3f}", "FAIL" if outside_band else "pass"))
    else:
        misses.append("no SRAM clock pin measured")
    for pin in outside_band:
        misses.append(f"SRAM clock pin {pin} is {ahead[pin]:.3f} ns ahead of the mean, outside {AHEAD_NS[0]:.3f} to {AHEAD_NS[1]:.3f} ns")

    # CORE RESET TREE
    loads = found["loads"]
    depths = collections.Counter(depth for _, depth, _, _ in loads)
    muxes = [entry for entry in found["passed"] if entry[2] == "mux"]
    leaves = [(name, sinks) for name, _, resets, sinks in found["nets"] if resets]
    inverted = [pin for pin, _, inversions, _ in loads if inversions % 2]
    rows.append(("core reset loads (RESET_B pins)", str(len(loads)), "", "pass" if loads else "FAIL"))
    if not loads:
        misses.append(f"the core reset from {found['root'][0]} reaches no RESET_B pin")
    else:
        rows.append(("cells from the synchronizer to a load", f"{min(depths)} to {max(depths)}", "one depth",
                     "pass" if len(depths) == 1 else "FAIL"))
        if len(depths) > 1:
            misses.append(f"core reset loads sit {min(depths)} to {max(depths)} cells from {found['root'][0]} "
                          "(cells: loads) " + ", ".join(f"{depth}: {count}" for depth, count in sorted(depths.items())))
        largest = max(leaves, key=lambda leaf: leaf[1])
        crowded = sorted((leaf for leaf in leaves if leaf[1] > LEAF_LOADS), key=lambda leaf: -leaf[1])
        rows.append(("reset leaf nets", str(len(leaves)), "", ""))
        rows.append(("largest reset leaf (loads)", f"{largest[0]} {largest[1]}", f"at most {LEAF_LOADS}",
                     "FAIL" if crowded else "pass"))
        if crowded:
            misses.append(f"{len(crowded)} reset leaf net(s) drive more than {LEAF_LOADS} loads: "
                          + ", ".join(f"{name} {count}" for name, count in crowded[:10]) + (" ..." if len(crowded) > 10 else ""))
    rows.append(("scan bypass multiplexers on the tree", str(len(muxes)), "1", "pass" if len(muxes) == 1 else "FAIL"))
    if len(muxes) != 1:
        misses.append(f"{len(muxes)} multiplexers passed on the core reset tree, expected the scan bypass alone: "
                      + " ".join(name for name, _, _, _ in muxes))
    rows.append(("other pins on the tree (logic, scan data)", str(len(found["other"])), "", ""))
    if inverted:
        misses.append(f"{len(inverted)} RESET_B pin(s) see the core reset inverted, such as {inverted[0]}")

    # RECOVERY AND REMOVAL
    signoff_sinks = {}
    for mode in modes:
        for corner in CORNERS:
            with_sinks = (mode, corner) == ("func", "slow")
            worst, sinks = signoff_report(report_path(args.timing, mode, corner), with_sinks)
            if with_sinks:
                signoff_sinks = sinks
            for check in CHECKS:
                slack, end, start = worst[check]
                key = (mode, corner, check)
                if key not in limits:
                    misses.append(f"no {check} floor for {mode} at {corner} in {args.floors}")
                    rows.append((f"{check} slack, {mode}, {corner} (ns)", f"{slack:+.3f}", "no floor", "FAIL"))
                    continue
                floor = limits[key]
                rows.append((f"{check} slack, {mode}, {corner} (ns)", f"{slack:+.3f}", f"at least {floor:+.3f}",
                             "pass" if slack >= floor else "FAIL"))
                if slack < floor:
                    misses.append(f"{check} slack in {mode} at {corner} is {slack:+.3f} ns at {end} (from {start}), "
                                  f"under the floor of {floor:+.3f} ns")
    unused = sorted(set(limits) - {(mode, corner, check) for mode in modes for corner in CORNERS for check in CHECKS})
    for key in unused:
        misses.append(f"the floor for {' '.join(key)} in {args.floors} is not checked here")

    # The sign-off's own mean in the session's mode and corner, as a check on the session
    if not signoff_sinks:
        raise Unreadable("no sign-off report of func at slow to hold the session's mean to")
    signoff_mean = sum(signoff_sinks.values()) / len(signoff_sinks)
    agree = abs(signoff_mean - mean) <= AGREEMENT_NS and len(signoff_sinks) == len(flops)
    rows.append(("core_clk mean in the sign-off's report, slow (ns)", f"{signoff_mean:.3f} ({len(signoff_sinks)} flops)",
                 "the session's", "pass" if agree else "FAIL"))
    if not agree:
        misses.append(f"the sign-off's report has {len(signoff_sinks)} core_clk flops with a mean of {signoff_mean:.4f} ns, "
                      f"this session {len(flops)} with {mean:.4f} ns")

    title = f"Clock spread and reset tree of run {args.run}"
    header = ("Figure", "Measured", "Limit", "Result")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(4)]
    rule = " ".join("=" * width for width in widths)
    print(title)
    print(rule)
    print(" ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print(" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)

    for miss in misses:
        print("MISS: " + miss)
    if misses:
        print(f"TREE CHECK FAILED: {len(misses)} miss(es)")
        return 1
    print("TREE CHECK PASSED")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, Unreadable, ValueError, ZeroDivisionError) as error:
        print(f"TREE CHECK FAILED: cannot run: {error}")
        sys.exit(1)
