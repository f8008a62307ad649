#!/usr/bin/env python3
"""Writes the design file of a patched copy of the sources, with every path into the copy."""

import json
import sys
from pathlib import Path


def main():
    release, copy, patched = sys.argv[1], Path(sys.argv[2]), sys.argv[3]
    design = json.load(open(patched))
    spec = json.load(open(release))["spec"]

    def moved(path):
        target = copy / path
        if not target.exists():
            sys.exit(f"eco design: {target} does not exist")
        return str(target)

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench["inc"]]
    bench["data"] = [moved(path) for path in bench["data"]]
    # the bench reads its cases from the copy
    bench["plusargs"] = [f"{entry} +cases={copy}/tests/cases" for entry in bench["plusargs"]]
    design["model"] = moved(design["model"])
    design["spec"] = spec
    json.dump(design, sys.stdout, indent=2)
    print()


if __name__ == "__main__":
    main()
