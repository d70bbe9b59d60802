#!/usr/bin/env python3
"""Routing of chosen nets from a DEF, as a DEF of its own."""

import argparse
import re
import sys


def fail(message):
    print(f"def_nets: FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="source", required=True, help="DEF with the routed nets")
    parser.add_argument("--nets", required=True, help="file with one net name on each line")
    parser.add_argument("--output", required=True, help="DEF with only those nets' routing")
    arguments = parser.parse_args()

    try:
        wanted = {line.strip() for line in open(arguments.nets) if line.strip()}
        lines = open(arguments.source).read().split("\n")
    except OSError as error:
        fail(str(error))

    # Keep the header and the NETS entries of the wanted nets
    header = []
    lines = [line.strip() for line in lines]
    for line in lines:
        if line.startswith(("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN ", "UNITS")):
            header.append(line)
    if len(header) != 5:
        fail(f"{arguments.source} has {len(header)} of the five header lines")
    entries = []
    inside = False
    current = None
    for line in lines:
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        if line.startswith("- "):
            current = [line] if line.split()[1] in wanted else None
            if current is not None:
                entries.append(current)
        elif current is not None:
            current.append(line)
    found = {entry[0].split()[1] for entry in entries}
    if found != wanted:
        fail(f"{len(wanted - found)} nets not found in {arguments.source}, such as {sorted(wanted - found)[:3]}")

    # Keep only the routing of each entry, as sign-off reads nets back
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(header) + "\n")
        handle.write(f"NETS {len(entries)} ;\n")
        for entry in entries:
            text = " ".join(entry)
            start = text.find("+ ROUTED")
            if start < 0:
                fail(f"net {entry[0].split()[1]} has no routing in {arguments.source}")
            end = text.find(" + ", start + 8)
            routing = text[start:end] if end > 0 else text[start:].rstrip(" ;")
            # Keep the net's rule, or its wires read back at the default width
            rule = re.search(r"\+ NONDEFAULTRULE (\S+)", text)
            rule = f"+ NONDEFAULTRULE {rule.group(1)} " if rule else ""
            handle.write(f"- {entry[0].split()[1]} {rule}{routing.rstrip(' ;')} ;\n")
        handle.write("END NETS\nEND DESIGN\n")
    print(f"def_nets: wrote {len(entries)} nets to {arguments.output}")


if __name__ == "__main__":
    main()
