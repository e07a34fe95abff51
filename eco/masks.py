#!/usr/bin/env python3
"""Layers whose shapes the ECO removed or added, from the wiring of the nets that it touched."""
import argparse
import re
import sys
from collections import Counter

VIA = re.compile(r"^Via(\d)_")
TOKEN = re.compile(r"\(\s*[-\d*]+\s+[-\d*]+(?:\s+-?\d+)?\s*\)|RECT\s*\([^)]*\)|[^\s()]+")


def wiring(path, names):
    """{net: Counter(layer)} of the shapes of each named net, vias counted on their three layers."""
    text = open(path).read()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    found = {}
    for entry in text[start:end].split("\n    - ")[1:]:
        name = entry.split(None, 1)[0]
        if name.replace("\\", "") not in names:
            continue
        shapes = Counter()
        for part in re.split(r"\+ ROUTED|\bNEW\b", entry)[1:]:
            tokens = TOKEN.findall(part.replace(";", " "))
            if not tokens:
                continue
            layer, rest = tokens[0], tokens[1:]
            points = [token for token in rest if token.startswith("(")]
            if len(points) > 1 or any(token.startswith("RECT") for token in rest):
                shapes[layer] += 1
            for token in rest:
                via = VIA.match(token)
                if via:
                    lower = int(via.group(1))
                    for cut_or_metal in ("Metal%d" % lower, "Via%d" % lower, "Metal%d" % (lower + 1)):
                        shapes[cut_or_metal] += 1
                elif not token.startswith(("(", "RECT")) and token not in ("+", "SHAPE", "STRIPE", "TAPER"):
                    sys.exit("%s: net %s: unread wiring token %s" % (path, name, token))
        found[name.replace("\\", "")] = shapes
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("released")
    parser.add_argument("eco")
    parser.add_argument("touched")
    args = parser.parse_args()
    names = {line.split()[0].replace("\\", "") for line in open(args.touched) if line.strip()}
    before, after = wiring(args.released, names), wiring(args.eco, names)
    missing = sorted(names - set(after))
    if missing:
        print("MASK LIST FAILED: touched nets not in the ECO's DEF: %s" % " ".join(missing[:5]))
        return 1
    removed, added = Counter(), Counter()
    for shapes in before.values():
        removed.update(shapes)
    for shapes in after.values():
        added.update(shapes)
    order = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
             "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
    print("%-10s %8s %8s" % ("layer", "removed", "added"))
    for layer in order + sorted((set(removed) | set(added)) - set(order)):
        if removed[layer] or added[layer]:
            print("%-10s %8d %8d" % (layer, removed[layer], added[layer]))
    changed = [layer for layer in order if removed[layer] or added[layer]]
    print("masks with changed shapes: %s" % ", ".join(changed))
    print("nets: %d touched, %d of them routed before the ECO" % (len(names), len(before)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
