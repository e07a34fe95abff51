#!/usr/bin/env python3
"""Write the design description of the patched copy with paths from the project's root."""
import json
import sys

source, root = sys.argv[1], sys.argv[2].rstrip("/")
design = json.load(open(source))


def moved(path):
    return f"{root}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
design["model"] = moved(design["model"])
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["inc"] = [moved(path) for path in bench["inc"]]
bench["data"] = [moved(path) for path in bench["data"]]
json.dump(design, sys.stdout, indent=2)
print()
