#!/usr/bin/env python3
"""Design description of the patched copy, with paths from the project root."""

import json
import sys


def main():
    if len(sys.argv) != 3:
        print("usage: design_paths.py COPY/design.json COPY > design.json")
        sys.exit(1)
    source, copy = sys.argv[1], sys.argv[2].rstrip("/")
    try:
        design = json.load(open(source))
    except (OSError, ValueError) as error:
        print(f"design_paths: FAIL cannot read {source}: {error}", file=sys.stderr)
        sys.exit(1)

    # Prefix every file and folder that the description names
    def moved(path):
        return f"{copy}/{path}"

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [moved(path) for path in bench[key]]
    for key in ("spec", "model"):
        design[key] = moved(design[key])
    # The bench reads its cases from the working folder, which is the project root
    bench["plusargs"] = [f"{entry} +cases={moved('tests/cases')}" for entry in bench["plusargs"]]
    design["flow"]["config"] = moved(design["flow"]["config"])
    design["flow"]["sdc"] = [moved(path) for path in design["flow"]["sdc"]]
    json.dump(design, sys.stdout, indent=2)
    print()


if __name__ == "__main__":
    main()
