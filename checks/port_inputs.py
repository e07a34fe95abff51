import argparse
import sys


def read(path, corner):
    rows = {}
    ports = None
    session = None
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "session" and len(fields) == 5:
                session = fields
            elif fields[0] == "path" and len(fields) == 9:
                side, port, end = fields[1:4]
                if (port, side) in rows:
                    sys.exit(f"{path}:{number}: {port} reaches a second register, which this table cannot show")
                offset, data, slack = (float(value) for value in fields[4:7])
                rows[(port, side)] = {"end": end, "offset": offset, "data": data, "slack": slack,
                                      "delays": int(fields[7]), "masters": fields[8]}
            elif fields[0] == "onward" and len(fields) == 7:
                rows[(fields[2], "onward " + fields[1])] = {"end": fields[4], "slack": float(fields[5]),
                                                            "delays": int(fields[6])}
            elif fields[0] == "end" and len(fields) == 2:
                ports = int(fields[1])
            else:
                sys.exit(f"{path}:{number}: cannot read this line")
    if session is None or session[1] != corner:
        sys.exit(f"{path}: no session line for the {corner} corner")
    if ports is None:
        sys.exit(f"{path}: cut short, no end line")
    names = {port for port, _ in rows}
    sides = ("min", "max", "onward min", "onward max")
    if len(names) != ports or any((port, side) not in rows for port in names for side in sides):
        sys.exit(f"{path}: {ports} ports announced, {len(names)} found with all four checks")
    return rows, float(session[4])


def order(port):
    base, _, index = port.partition("[")
    return (base, int(index.rstrip("]")) if index else -1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("slow")
    parser.add_argument("fast")
    parser.add_argument("--run", required=True, help="name of the run that made the tables")
    parser.add_argument("--table", help="write the reStructuredText table here")
    args = parser.parse_args()
    slow, slow_mean = read(args.slow, "slow")
    fast, fast_mean = read(args.fast, "fast")
    ports = sorted({port for port, _ in slow}, key=order)
    if ports != sorted({port for port, _ in fast}, key=order):
        sys.exit("the two corners list different ports")

    lines = []
    failures = []
    for port in ports:
        hold = fast[(port, "min")]
        setup = slow[(port, "max")]
        delays = max(row["delays"] for corner in (slow, fast) for row in (corner[(port, "min")], corner[(port, "max")]))
        worst_hold = min(slow[(port, "min")]["slack"], hold["slack"])
        worst_setup = min(setup["slack"], fast[(port, "max")]["slack"])
        if worst_hold < 0:
            failures.append(f"{port}: hold slack {worst_hold:+.3f} ns")
        if worst_setup < 0:
            failures.append(f"{port}: setup slack {worst_setup:+.3f} ns")
        if delays:
            failures.append(f"{port}: {delays} delay cell(s) ({hold['masters']})")
        onward_hold = fast[(port, "onward min")]
        onward_setup = slow[(port, "onward max")]
        for corner in (slow, fast):
            for side in ("onward min", "onward max"):
                if corner[(port, side)]["slack"] < 0:
                    failures.append(f"{port}: {side} slack {corner[(port, side)]['slack']:+.3f} ns")
        lines.append((port, hold["end"].rsplit("/", 1)[0], slow[(port, "max")]["offset"], hold["offset"],
                      setup["data"], hold["data"], delays, hold["slack"], setup["slack"],
                      onward_hold["slack"], onward_setup["slack"], onward_hold["delays"]))

    def spread(column):
        values = [line[column] for line in lines]
        return f"{min(values):+.3f} to {max(values):+.3f}"

    print(f"{len(ports)} sequencer inputs, run {args.run}; mean clock arrival {slow_mean:.3f} ns slow, {fast_mean:.3f} ns fast")
    print(f"clock offset from the mean (ns): slow {spread(2)}, fast {spread(3)}")
    print(f"data delay (ns): slow {spread(4)}, fast {spread(5)}")
    print(f"hold slack at fast (ns): {spread(7)}; setup slack at slow (ns): {spread(8)}")
    print(f"delay cells: {sum(line[6] for line in lines)} on {sum(1 for line in lines if line[6])} inputs")
    print(f"onward from the registers: hold slack at fast {spread(9)}, setup slack at slow {spread(10)}; "
          f"{sum(line[11] for line in lines)} delay cells on the worst hold paths")

    if args.table:
        header = ("Input", "Register", "Offset slow", "Offset fast", "Data slow", "Data fast", "Delay cells",
                  "Hold fast", "Setup slow", "Onward hold", "Onward setup")
        cells = [header] + [(line[0], line[1], *(f"{value:+.3f}" for value in line[2:6]), str(line[6]),
                             *(f"{value:+.3f}" for value in line[7:11])) for line in lines]
        widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
        rule = " ".join("=" * width for width in widths)
        with open(args.table, "w") as table:
            title = f"Sequencer inputs of run {args.run}"
            table.write(f"{title}\n{'=' * len(title)}\n\n")
            table.write("Generated by ``make port-inputs`` (checks/port_inputs.tcl and checks/port_inputs.py) from "
                        "the sign-off run's database and extraction, one corner a session. Offsets are the register's "
                        "clock against the mean arrival of core_clk at that corner. Data delay runs from the input "
                        "pin to D. Onward slacks are those of the worst path from the register into the core, hold "
                        "at the fast corner and setup at the slow one. Times are in ns.\n\n")
            table.write(rule + "\n")
            table.write(" ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip() + "\n")
            table.write(rule + "\n")
            for row in cells[1:]:
                table.write(" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() + "\n")
            table.write(rule + "\n")

    for failure in failures[:20]:
        print(failure)
    if failures:
        print(f"FAIL: {len(failures)} items")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
