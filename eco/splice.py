#!/usr/bin/env python3
"""Put the new routes of the ECO's touched nets into the patched DEF."""
import argparse
import re
import sys

ENTRY = re.compile(r"^\s*- (\S+)")
PIN = re.compile(r"\( (\S+) (\S+) \)")


def net_entries(lines):
    """Yield (name, first line, last line) of each entry of the NETS section."""
    start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith("END NETS"))
    i = start + 1
    while i < end:
        match = ENTRY.match(lines[i])
        if not match:
            sys.exit(f"line {i + 1}: not the start of a net: {lines[i][:80]}")
        first = i
        while not lines[i].rstrip().endswith(";"):
            i += 1
            if i >= end:
                sys.exit(f"net {match.group(1)} has no end")
        yield match.group(1), first, i
        i += 1


def pins(lines):
    text = " ".join(line.split("+ ROUTED")[0] for line in lines)
    head = text.split("+")[0]
    return sorted(PIN.findall(head))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("patched")
    parser.add_argument("routed")
    parser.add_argument("touched")
    parser.add_argument("out")
    args = parser.parse_args()

    touched = {line.split()[0] for line in open(args.touched) if line.strip()}
    patched = open(args.patched).read().split("\n")
    routed = open(args.routed).read().split("\n")

    # The held nets stand in the routed copy without wires.
    new = {}
    for name, first, last in net_entries(routed):
        if name in touched:
            new[name] = routed[first:last + 1]
    if set(new) != touched:
        sys.exit(f"touched nets missing from the routed copy: {sorted(touched - set(new))[:10]}")
    for name, lines in new.items():
        if not any("+ ROUTED" in line for line in lines):
            sys.exit(f"net {name} has no route")

    out = []
    done = set()
    previous = 0
    for name, first, last in net_entries(patched):
        if name not in touched:
            continue
        if pins(patched[first:last + 1]) != pins(new[name]):
            sys.exit(f"net {name} connects other pins in the routed copy")
        if any("+ ROUTED" in line for line in patched[first:last + 1]):
            sys.exit(f"net {name} still has wires in the patched DEF")
        out.extend(patched[previous:first])
        out.extend(new[name])
        previous = last + 1
        done.add(name)
    out.extend(patched[previous:])
    if done != touched:
        sys.exit(f"touched nets missing from the patched DEF: {sorted(touched - done)[:10]}")
    with open(args.out, "w") as stream:
        stream.write("\n".join(out))
    print(f"spliced {len(done)} routed nets into {args.out}")


if __name__ == "__main__":
    main()
